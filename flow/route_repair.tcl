# TIMING CLOSING ON THE ROUTED DATABASE
# Global routing ends with repair against estimated wires, and detailed
# routing can move a path by tens of picoseconds from that estimate (run 029:
# +0.8 ps at global route, -26.2 ps at the flow's final report, on clock gate
# enables of a tile cache's lookup register). Here the routed design is
# extracted and timed. The outputs' last gates are moved to their pins, and
# where setup or hold is then missed, the routed repair of the tool include
# (FRC_ROUTED_REPAIR) repairs it with the flow's dont-use list, routes the
# touched nets again and takes back a round that loses. Without a miss the
# database is left as routed. The flow sources this file inside a procedure,
# so what its procedures share is global.
set closing_block [ord::get_db_block]
set ::closing_results $::env(RESULTS_DIR)
# The setup margin is the flow's (SETUP_SLACK_MARGIN), which the flow does
# not pass to the routing step. Sign-off read hold at a fill input register
# 1.9 ps under this step's view on run 029 (+0.3 ps against +2.2 ps), so the
# hold margin is 6 ps; at the fill input registers, whose window between the
# two budgets is narrow, the repair keeps less where more hold would cost the
# setup margin.
set closing_setup_margin 15
set closing_hold_margin 6
set closing_drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

# TIMING ON EXTRACTED WIRES
# Port budgets count from the mean register arrival, which the constraints
# take when they are read, so they are read again after each extraction.
proc closing_time { label } {
  extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
  set spef [file join $::closing_results 5_2_route_$label.spef]
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FRC_SDC)
  set_propagated_clock [all_clocks]
  # The inputs of the fill and vector edges are timed 10 ps later than their
  # budgets. Sign-off's extraction loads their port nets more: on run 029 it
  # read next_fill_rsp_data[253] 9.6 ps worse than the flow, 7.6 ps of it in
  # the delay of the port's driver, and failed six such endpoints by up to
  # 5.9 ps where the flow read +0.3 ps or more.
  set core [at_mean_arrival core_clk]
  set fill_inputs [get_ports {prev_fill_req_ready prev_fill_rsp_valid prev_fill_rsp_data*
                              next_fill_req_ready next_fill_rsp_valid next_fill_rsp_data*}]
  set_input_delay {*}$core -max [expr {ceil(0.65 * 740.74 * 10.0) / 10.0 + 10.0}] $fill_inputs
  set_input_delay {*}$core -max [expr {ceil(0.40 * 740.74 * 10.0) / 10.0 + 10.0}] [get_ports {vec_valid vec_data*}]
  set figures [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    dict set figures $corner setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures $corner hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "closing: %s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [dict get $figures $corner setup] [dict get $figures $corner hold]]
  }
  return $figures
}

set closing_start [closing_time routed]

# CLOCK GATES ON FAILING ENABLES
# Repair sized some clock gates up to the DC variants, whose enable needs
# about 85 ps of setup at SS against 45 to 55 ps for the plain ICGx4 and
# ICGx5. On run 029 the worst paths ended on the enables of four such gates
# in a tile cache's lookup, which sit about 110 ps early in the tree, and
# repair cannot size clock gates. A DC gate whose enable misses the margin
# takes the plain gate of drive 5 in its own flavour, which has the same
# pins and a narrower footprint, and its nets are routed again. The step
# runs on the routed design and again after the repair, which can leave
# another such enable short (-0.5 ps in a scratch layout of run 030).
proc closing_swap_gates { margin } {
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^ICGx[0-9p]+DC_ASAP7_75t_(L|R|SL)$} $master -> flavour] } {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if { [string is double -strict $slack] && 1e12 * $slack < $margin } {
      if { ![replace_cell [get_cells [$inst getName]] ICGx5_ASAP7_75t_$flavour] } {
        error "closing: [$inst getName] could not take ICGx5_ASAP7_75t_$flavour"
      }
      lappend swapped $inst
    }
  }
  puts "closing: [llength $swapped] clock gates of the DC kind replaced"
  return $swapped
}

# Nets of moved or swapped cells lose their wires and are routed again.
proc closing_reroute { insts drc_report } {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_route -output_drc $drc_report
}

set closing_gates [closing_swap_gates $closing_setup_margin]

# OUTPUT GATES AT THEIR PINS
# See port_gates.tcl. The moved cells are legalized with every other cell
# locked, and their nets and those of the replaced clock gates are routed
# again.
source [file join [file dirname [info script]] port_gates.tcl]
global_route -start_incremental -allow_congestion
set closing_moved [port_gates_move]
if { [llength $closing_moved] > 0 } {
  set closing_locked {}
  foreach inst [$closing_block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $closing_moved $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend closing_locked $inst
    }
  }
  detailed_placement
  foreach inst $closing_locked {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
if { [llength $closing_moved] + [llength $closing_gates] > 0 } {
  closing_reroute [concat $closing_moved $closing_gates] $closing_drc_report
  set closing_start [closing_time moved]
}

# HOLD BUFFERS ON THE FILL INPUTS
# Repair before routing aims 20 ps above hold (HOLD_SLACK_MARGIN). A fill
# input register whose clock comes late at FF but early at SS, against the
# mean arrival that the port budgets count from, as at the end of a long
# clock wire, takes that margin in buffers that cost two to three times
# their delay in setup at SS, where the window is narrow. Where such a
# register misses the setup margin, hold buffers between its port and its
# D pin are taken out while the fast corner keeps the hold margin without
# their delay, and the nets that they joined are routed again. Buffers that
# the routed repair below adds are not revisited.
proc closing_trim_hold { setup_margin hold_margin } {
  set block [ord::get_db_block]
  set nets {}
  set removed 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || ![regexp {^(prev|next)_fill_rsp_} [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    set chain {}
    set end ""
    while { $net ne "NULL" } {
      set sinks {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend sinks $iterm
        }
      }
      if { [llength $sinks] != 1 } {
        break
      }
      set sink [lindex $sinks 0]
      set inst [$sink getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        set end $sink
        break
      }
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
    if { $end eq "" } {
      continue
    }
    set d_pin [get_pins "[[$end getInst] getName]/[[$end getMTerm] getName]"]
    set setup [get_property $d_pin slack_max]
    set hold [get_property $d_pin slack_min]
    if { ![string is double -strict $setup] || ![string is double -strict $hold]
         || $setup >= $setup_margin } {
      continue
    }
    set budget [expr {$hold - $hold_margin}]
    foreach inst $chain {
      if { ![string match hold* [$inst getName]] } {
        continue
      }
      set delay 0.0
      foreach edge {rise fall} {
        set in [get_property [get_pins [$inst getName]/A] arrival_min_$edge]
        set out [get_property [get_pins [$inst getName]/Y] arrival_min_$edge]
        if { ![string is double -strict $in] || ![string is double -strict $out] } {
          set delay $budget
        } else {
          set delay [expr {max($delay, $out - $in)}]
        }
      }
      if { $delay >= $budget } {
        continue
      }
      set budget [expr {$budget - $delay}]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      # The port's own buffer is kept from repair and stays so.
      foreach iterm [$output_net getITerms] {
        set sink [$iterm getInst]
        if { $sink ne $inst } {
          set kept [$sink isDoNotTouch]
          $sink setDoNotTouch 0
          $iterm disconnect
          $iterm connect $input_net
          $sink setDoNotTouch $kept
        }
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      lappend nets $input_net
      incr removed
    }
  }
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "closing: $removed hold buffers taken off fill inputs"
  return $removed
}

global_route -start_incremental -allow_congestion
set closing_trimmed [closing_trim_hold $closing_setup_margin $closing_hold_margin]
global_route -end_incremental
if { $closing_trimmed > 0 } {
  detailed_route -output_drc $closing_drc_report
  set closing_start [closing_time trimmed]
}

set closing_setup [tcl::mathfunc::min [dict get $closing_start slow setup] [dict get $closing_start fast setup]]
set closing_hold [tcl::mathfunc::min [dict get $closing_start slow hold] [dict get $closing_start fast hold]]

if { $closing_setup >= 0.0 && $closing_hold >= 0.0 } {
  puts "closing: setup and hold met as routed, no repair"
} else {
  # The router's step sets no dont-use list. Without one, the repair of run
  # 029 put 322 cells that the kit update bans into the base, 299 of them
  # hold buffers, and the ECO's swaps of them cost 11.5 ps of setup.
  set_dont_use $::env(DONT_USE_CELLS)

  # INPUT BUFFERS ON FAILING PATHS
  # The flow keeps every port buffer from repair. Those on an input path
  # under the setup margin are freed, so that repair can size them, as the
  # ECO stage does for the same paths.
  set closing_freed 0
  foreach bterm [$closing_block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      continue
    }
    set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slack [expr {$pins eq "" ? "" : [get_property [lindex $pins 0] slack_max]}]
    if { [string is double -strict $slack] && 1e12 * $slack < $closing_setup_margin } {
      $inst setDoNotTouch 0
      incr closing_freed
    }
  }
  puts "closing: $closing_freed input buffers freed for repair"

  # REPAIR
  source $::env(FRC_ROUTED_REPAIR)
  set closing_rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
  routed_repair $closing_rules {} $closing_setup_margin $closing_hold_margin $closing_drc_report
  set closing_end [closing_time repaired]

  # A second pass where the repair left a DC clock gate's enable short.
  if { [dict get $closing_end slow setup] < 0.0 } {
    set closing_gates [closing_swap_gates 0.0]
    if { [llength $closing_gates] > 0 } {
      closing_reroute $closing_gates $closing_drc_report
      closing_time swapped
      routed_repair $closing_rules {} $closing_setup_margin $closing_hold_margin $closing_drc_report
      closing_time repaired_again
    }
  }
}

# SLEW MARGIN
# Sign-off's extraction reads slews a few percent above this step's: on run
# 034 it read 182 ps at _140033_/B, a load of the vector ingest's ready
# register 110 um away, where this view read 173.4 ps against the
# constraints' limit of 180 ps. The repair above acts only on limits that
# this view sees broken, so a pin within 6% of its limit here has its net's
# driver take the next drive of its own cell, and that net is routed again.
proc closing_drive { name } {
  if { ![regexp {x(p?[0-9]+(p[0-9]+)?)_ASAP7} $name -> drive] } {
    return 0
  }
  return [expr {[string map {p .} [regsub {^p} $drive {0p}]]}]
}

proc closing_slew_drivers { share } {
  set handle [open $::env(FRC_SDC)]
  regexp {set_max_transition\s+([0-9.]+)} [read $handle] -> limit
  close $handle
  set_max_transition [expr {$share * $limit}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } { set banned 1 }
      }
      if { !$banned } { lappend masters $name }
    }
  }
  set swapped {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] } { continue }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
    if { $driver eq "" } { continue }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if { $inst eq "NULL" || [lsearch -exact $swapped $inst] >= 0 } { continue }
    set name [[$inst getMaster] getName]
    regexp {^(.*x)p?[0-9]+(p[0-9]+)?(_ASAP7_75t_\w+)$} $name -> stem - flavour
    set best ""
    foreach candidate $masters {
      if { [regexp "^[string map {. \\.} $stem]p?\[0-9\]+(p\[0-9\]+)?$flavour\$" $candidate]
           && [closing_drive $candidate] > [closing_drive $name]
           && ($best eq "" || [closing_drive $candidate] < [closing_drive $best]) } {
        set best $candidate
      }
    }
    if { $best ne "" && [replace_cell [get_cells [$inst getName]] $best] } {
      puts "closing: $pin, [$inst getName] $name -> $best"
      lappend swapped $inst
    }
  }
  return $swapped
}

set closing_slewed [closing_slew_drivers 0.94]
puts "closing: [llength $closing_slewed] drivers of nets near the slew limit resized"
if { [llength $closing_slewed] > 0 } {
  closing_reroute $closing_slewed $closing_drc_report
  closing_time slewed
}
