set platform $::env(ECO_PLATFORM)
set kit $::env(ECO_KIT)
set results $::env(ECO_RESULTS)
set rules [file join $kit rcx_patterns.rules]
set extract_args [expr {[info exists ::env(ECO_EXTRACT_ARGS)] ? $::env(ECO_EXTRACT_ARGS) : ""}]
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
file mkdir $results
set_thread_count $::env(ECO_THREADS)
set started [clock seconds]
source [file join [file dirname [info script]] count_banned.tcl]

# LIBRARIES BY CORNER
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                    SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner [file join $platform lib NLDM asap7sc7p5t_$name]
    }
  }
  read_liberty -corner $corner [file join $platform lib NLDM fakeram_256x64.lib]
}

# BASE DATABASE
read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# UPDATED WIRE VALUES
source [file join $kit setRC.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# TIMING ON EXTRACTED WIRES
# The timer takes the extraction through a SPEF file, one per stage.
proc extract_and_report {label} {
  global block results rules extract_args
  extract_parasitics -ext_model_file $rules {*}$extract_args
  write_spef [file join $results $label.spef]
  read_spef [file join $results $label.spef]
  # Port budgets count from the mean register arrival, which the constraints
  # take when they are read; read again, they follow the extracted tree.
  read_sdc $::env(ECO_SDC)
  set figures [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    dict set figures $corner setup_wns [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures $corner setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    dict set figures $corner hold_wns [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    dict set figures $corner hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [dict get $figures $corner setup_wns] [dict get $figures $corner setup_tns] \
      [dict get $figures $corner hold_wns] [dict get $figures $corner hold_tns]]
  }
  puts "eco: $label slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
    fanout [sta::max_fanout_violation_count] violations"
  return $figures
}

set banned [read_banned [file join $kit banned_cells.txt]]
set banned_before [report_banned [count_banned_block $banned $block] start]
set before [extract_and_report start]

# STATE OF THE START
# Every instance's master and place and every net's pins are kept, so that
# the nets whose wires no longer fit can be found after the edits.
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_insts [$inst getName] [inst_state $inst]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
set macro_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

# CELLS BARRED FROM REPAIR
# The flow's own bars stay, and the kit update adds its list.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} [dict keys $banned]]

# REPLACEMENT CELLS
# A banned cell takes the allowed cell of the same function at the nearest
# drive at or above its own, its own flavour first, then LVT and RVT. A
# drive-1 SLVT cell so becomes the LVT cell of the same footprint, and a
# sub-unit inverter the drive-1 inverter of its flavour. On a path with less
# than the critical slack, the cell keeps its flavour at the next drive up
# where the library has one, because LVT made a carry chain of drive-1
# cells about 15% slower. The hold buffers have no larger drive and
# become buffers.
set critical_slack [expr {0.05 * [get_property [get_clocks core_clk] period]}]
proc drive_value {drive} {
  if {[regexp {^xp([0-9]+)$} $drive -> digits]} {
    return "0.$digits"
  }
  regexp {^x([0-9]+)(p([0-9]+))?f?$} $drive -> whole fraction digits
  return [expr {$whole + ($digits eq "" ? 0 : "0.$digits")}]
}
set pattern {^(.+?)(x[0-9]+(?:p[0-9]+)?f?|xp[0-9]+)_ASAP7_75t_(L|R|SL)$}
set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp $pattern $name -> function drive flavour] && ![dict exists $banned $name]
        && ![regexp {x1p|xp} $drive] && [get_lib_cells -quiet */$name] ne ""} {
      dict lappend masters $function [list $name [drive_value $drive] $flavour]
    }
  }
}
proc replacement {name critical} {
  global pattern masters
  if {![regexp $pattern $name -> function drive flavour]} {
    return ""
  }
  set drive [drive_value $drive]
  if {[regexp {^HB[0-9]+$} $function]} {
    set function BUF
  }
  if {![dict exists $masters $function]} {
    return ""
  }
  set rank [dict create $flavour 0 L 1 R 2 SL 3]
  set best ""
  foreach candidate [dict get $masters $function] {
    lassign $candidate candidate_name candidate_drive candidate_flavour
    if {$candidate_drive < $drive} {
      continue
    }
    set key [list $candidate_drive [dict get $rank $candidate_flavour]]
    if {$critical} {
      set key [list [expr {$candidate_flavour ne $flavour}] $candidate_drive]
    }
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $candidate_name
      set best_key $key
    }
  }
  return $best
}
proc output_slack {inst} {
  set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {$pins eq ""} {
    return 1e30
  }
  set slack [get_property [lindex $pins 0] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# SWAP OF BANNED CELLS
# Fillers go first: banned decaps leave with them and the legalizer gets
# their room. Every other cell is swapped in place.
remove_fillers
set swapped [dict create]
set failed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name]} {
    continue
  }
  set new_name [replacement $name [expr {[output_slack $inst] < $critical_slack}]]
  if {$new_name eq ""} {
    puts "eco: no allowed cell for [$inst getName] ($name)"
    incr failed
    continue
  }
  if {![replace_cell [get_cells -quiet [$inst getName]] $new_name]} {
    puts "eco: [$inst getName] could not take $new_name"
    incr failed
    continue
  }
  dict incr swapped "$name $new_name"
}
foreach pair [lsort [dict keys $swapped]] {
  puts [format "eco: %-26s -> %-26s %d" {*}$pair [dict get $swapped $pair]]
}
if {$failed > 0} {
  error "eco: $failed banned instances found no replacement"
}

# INPUT BUFFERS FREED FOR REPAIR
# The flow keeps every port buffer from repair. Many input buffers of the fill
# and vector ports stand 20 to 84 um from their pins and edge registers, and
# with the updated wire values a drive-3 buffer there passes a slow edge to
# the hold buffers behind it. Those on a path under the setup margin are
# freed, so that setup repair can size them.
set eco_setup_margin 15
set freed_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(prev_fill_|next_fill_|vec_)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]] && [output_slack $inst] < $eco_setup_margin} {
    $inst setDoNotTouch 0
    incr freed_buffers
  }
}
puts "eco: $freed_buffers input buffers freed for repair"

# OUTPUT BUFFERS AND THE CORE RESET'S INPUT BUFFER FREED FOR REPAIR
# On the ECO of run 035 sign-off read -1.5 ps from core_rst_n to
# prev_fill_req_valid and prev_fill_rsp_ready, through the reset's kept input
# buffer and the ports' kept output buffers (BUFx6f and BUFx4), where the
# routed repair found nothing it could change. The same rule as for the
# inputs frees them.
set freed_outputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set inst ""
  if {[$bterm getIoType] eq "OUTPUT" && [regexp {^(prev_fill_|next_fill_|pix_|vec_ready)} $name]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  } elseif {$name eq "core_rst_n" && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
  }
  if {$inst ne "" && [regexp {^BUF} [[$inst getMaster] getName]] && [$inst isDoNotTouch]
      && [output_slack $inst] < $eco_setup_margin} {
    $inst setDoNotTouch 0
    incr freed_outputs
  }
}
puts "eco: $freed_outputs output and reset buffers freed for repair"

# CLOCK GATES ON FAILING ENABLES
# As in the flow's closing step: a DC clock gate takes about 70 to 85 ps of
# enable setup at SS, against 45 to 55 ps for ICGx4 and ICGx5, and repair
# sizes no clock gate. A DC gate whose enable is under the setup margin with
# the updated wire values takes ICGx5 of its own flavour, which has the same
# pins and a narrower footprint; its nets are routed again below. On the
# base of the closing step with the second swap, the stage ended 4.8 ps short
# at the enable of such a gate without this step.
set swapped_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx[0-9p]+DC_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {[string is double -strict $slack] && 1e12 * $slack < $eco_setup_margin} {
    if {![replace_cell [get_cells [$inst getName]] ICGx5_ASAP7_75t_$flavour]} {
      error "eco: [$inst getName] could not take ICGx5_ASAP7_75t_$flavour"
    }
    incr swapped_gates
  }
}
puts "eco: $swapped_gates clock gates of the DC kind replaced"

# LEGALIZATION WITH THE START LOCKED
# Only the swapped cells and what repair adds may move. Cells that were
# placed go back to PLACED afterwards, so the database stays editable.
proc legalize {} {
  global block start_insts
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_insts $name]} {
      continue
    }
    if {[lindex [dict get $start_insts $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# REPAIR WITH THE NEW WIRE VALUES
# Repair times the start's nets on the extraction with the updated rules and
# the new nets on their global routes. Setup is repaired in functional
# operation, with both test controls held low by the constraints. Hold
# repair frees them, so that the shift paths keep their margin as in the flow.
# Hold buffers that padded input register paths which already met hold took
# those paths below setup at sign-off (-2.6 ps on 6 endpoints), so hold repair
# only mends paths under its 3 ps margin.
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin 3 {*}$hold_args
set_case_analysis 0 $test_controls
legalize
global_route -end_incremental

# WIRES OF TOUCHED NETS
# A net loses its wires when a cell on it moved or changed footprint, or
# when its pins changed. Flavour swaps keep every pin shape in place.
set touched_insts [dict create]
set cells_changed 0
set cells_added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    dict set touched_insts $name 1
    incr cells_added
    continue
  }
  lassign [dict get $start_insts $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr cells_changed
    set old [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      dict set touched_insts $name 1
    }
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict set touched_insts $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $touched_insts [lindex [split $pin /] 0]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $cells_changed cells changed, $cells_added added, $rerouted nets rerouted"

# DETAILED ROUTE
detailed_route -output_drc [file join $results eco_drc.rpt] -verbose 1

# REPAIR ON THE ROUTED ECO
# The repair above times the new nets on their global routes. Where the
# routed ECO, extracted with the updated rules, still misses setup or hold,
# the routed repair of the tool include (ECO_ROUTED_REPAIR) mends it with
# the same bars and margins and routes the touched nets again. It runs in
# functional operation: with the test controls free its first round read
# setup 1.3 ns short and was taken back. On a scratch base of row A22 the
# stage ended 8.5 ps short of setup without this repair, on the
# previous-frame cache's lookup paths, which the updated wires slow and one
# pass of repair on global routes did not mend; on a later base the repair
# took the routed ECO from -2.0 ps to -0.3 ps.
#
# Sign-off's extraction read the port paths of the ECO of run 035 2.8 ps worse
# than this view: from core_rst_n to prev_fill_req_valid, +1.3 ps here and
# -1.5 ps at sign-off, where no repair had run. The repair therefore also
# runs where setup is met by less than that gap.
set eco_signoff_gap 3.0
set routed [extract_and_report routed]
set routed_setup [tcl::mathfunc::min [dict get $routed slow setup_wns] [dict get $routed fast setup_wns]]
set routed_hold [tcl::mathfunc::min [dict get $routed slow hold_wns] [dict get $routed fast hold_wns]]
if {$routed_setup < $eco_signoff_gap || $routed_hold < 0.0} {
  source $::env(ECO_ROUTED_REPAIR)
  routed_repair $rules $extract_args $eco_setup_margin 3 [file join $results eco_drc.rpt]
}

# FILL
set fill {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    if {![dict exists $banned ${cell}_ASAP7_75t_$vt]} {
      lappend fill ${cell}_ASAP7_75t_$vt
    }
  }
}
filler_placement $fill
global_connect
check_placement
set antenna_nets [check_antennas]

# MACROS
# A moved macro stops the run here, ahead of sign-off.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set place [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $macro_places [$inst getName]] || [dict get $macro_places [$inst getName]] ne $place} {
      error "eco: macro [$inst getName] moved"
    }
  }
}

# FIGURES
set banned_after [report_banned [count_banned_block $banned $block] end]
set after [extract_and_report end]
set drc_report [file join $results eco_drc.rpt]
if {![file exists $drc_report]} {
  error "eco: the router wrote no DRC report"
}
set channel [open $drc_report r]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > [file join $results setup_slow.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > [file join $results hold_fast.rpt]
set seconds [expr {[clock seconds] - $started}]
set channel [open [file join $results figures.txt] w]
puts $channel "banned_before $banned_before"
puts $channel "banned_after $banned_after"
foreach corner {slow fast} {
  foreach figure {setup_wns setup_tns hold_wns hold_tns} {
    puts $channel [format "%s_%s_before %.1f" $corner $figure [dict get $before $corner $figure]]
    puts $channel [format "%s_%s_after %.1f" $corner $figure [dict get $after $corner $figure]]
  }
}
puts $channel "cells_changed $cells_changed"
puts $channel "cells_added $cells_added"
puts $channel "input_buffers_freed $freed_buffers"
puts $channel "clock_gates_swapped $swapped_gates"
puts $channel "nets_rerouted $rerouted"
puts $channel "router_drc $drc_count"
puts $channel "antenna_nets $antenna_nets"
puts $channel [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $channel "seconds $seconds"
close $channel
puts "eco: router DRC $drc_count, $seconds s"

# RESULTS
write_db [file join $results eco.odb]
write_def [file join $results eco.def]
write_verilog [file join $results eco.v]
write_sdc [file join $results eco.sdc]
if {$banned_after != 0} {
  error "eco: $banned_after banned instances are left"
}
