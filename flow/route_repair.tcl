# TIMING CLOSING ON THE ROUTED DATABASE
# Global routing ends with repair against estimated wires, and detailed
# routing can move a path by tens of picoseconds from that estimate (run 029:
# +0.8 ps at global route, -26.2 ps at the flow's final report, on clock gate
# enables of a tile cache's lookup register). Here the routed design is
# extracted and timed. Where setup or hold is missed, repair edits the routed
# database as the ECO stage does: unchanged cells stay locked, the nets of
# new, resized or moved cells lose their wires, and the router connects them
# again. Without a miss the database is left as routed. The flow sources
# this file inside a procedure, so what its procedures share is global.
set closing_block [ord::get_db_block]
set ::closing_results $::env(RESULTS_DIR)
# The setup margin is the flow's (SETUP_SLACK_MARGIN), which the flow does
# not pass to the routing step.
set closing_setup_margin 15
set closing_hold_margin 3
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

proc closing_inst_state { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc closing_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set closing_start [closing_time routed]
set closing_setup [tcl::mathfunc::min [dict get $closing_start slow setup] [dict get $closing_start fast setup]]
set closing_hold [tcl::mathfunc::min [dict get $closing_start slow hold] [dict get $closing_start fast hold]]

# A round repairs, legalizes and routes the touched nets again, and the next
# round starts from the new extraction. Rounds end once setup and hold are
# met, after three rounds, or when a round gains nothing.
set closing_round 0
if { $closing_setup >= 0.0 && $closing_hold >= 0.0 } {
  puts "closing: setup and hold met as routed, no repair"
}
while { ($closing_setup < 0.0 || $closing_hold < 0.0) && $closing_round < 3 } {
  incr closing_round
  # STATE AS ROUTED
  set closing_insts [dict create]
  foreach inst [$closing_block getInsts] {
    dict set closing_insts [$inst getName] [closing_inst_state $inst]
  }
  set closing_nets [dict create]
  foreach net [$closing_block getNets] {
    if { ![$net isSpecial] } {
      dict set closing_nets [$net getName] [closing_net_pins $net]
    }
  }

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

  # CLOCK GATES ON FAILING ENABLES
  # Repair sized some clock gates up to the DC variants, whose enable needs
  # about 85 ps of setup at SS against 45 to 55 ps for the plain ICGx4 and
  # ICGx5. On run 029 the worst paths ended on the enables of four such gates
  # in a tile cache's lookup, which sit about 110 ps early in the tree, and
  # repair cannot size clock gates. A DC gate whose enable misses the margin
  # takes the plain gate of drive 5 in its own flavour, which has the same
  # pins and a narrower footprint.
  set closing_gates 0
  foreach inst [$closing_block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^ICGx[0-9p]+DC_ASAP7_75t_(L|R|SL)$} $master -> flavour] } {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if { [string is double -strict $slack] && 1e12 * $slack < $closing_setup_margin } {
      if { ![replace_cell [get_cells [$inst getName]] ICGx5_ASAP7_75t_$flavour] } {
        error "closing: [$inst getName] could not take ICGx5_ASAP7_75t_$flavour"
      }
      incr closing_gates
    }
  }
  puts "closing: $closing_gates clock gates of the DC kind replaced"

  # REPAIR
  # Setup first, then hold where it misses its small margin: hold buffers on
  # paths that already met hold took input paths below setup at sign-off
  # (ECO, run 025).
  global_route -start_incremental -allow_congestion
  repair_timing -setup -setup_margin $closing_setup_margin
  repair_timing -hold -hold_margin $closing_hold_margin

  # LEGALIZATION WITH THE ROUTED CELLS LOCKED
  set closing_locked {}
  foreach inst [$closing_block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $closing_insts $name] } {
      continue
    }
    if { [lindex [dict get $closing_insts $name] 0] ne [[$inst getMaster] getName] } {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend closing_locked $inst
  }
  detailed_placement
  foreach inst $closing_locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # WIRES OF TOUCHED NETS
  set closing_touched [dict create]
  set closing_changed 0
  set closing_added 0
  foreach inst [$closing_block getInsts] {
    set name [$inst getName]
    if { ![dict exists $closing_insts $name] } {
      dict set closing_touched $name 1
      incr closing_added
      continue
    }
    lassign [dict get $closing_insts $name] master location orient
    if { $master ne [[$inst getMaster] getName] } {
      incr closing_changed
      set old [[ord::get_db] findMaster $master]
      if { [$old getWidth] != [[$inst getMaster] getWidth] } {
        dict set closing_touched $name 1
      }
    }
    if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
      dict set closing_touched $name 1
    }
  }
  set closing_rerouted 0
  foreach net [$closing_block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set pins [closing_net_pins $net]
    set touched [expr {![dict exists $closing_nets $name] || [dict get $closing_nets $name] ne $pins}]
    foreach pin $pins {
      if { [dict exists $closing_touched [lindex [split $pin /] 0]] } {
        set touched 1
        break
      }
    }
    if { $touched } {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr closing_rerouted
    }
  }
  puts "closing: round $closing_round: $closing_changed cells changed, $closing_added added, $closing_rerouted nets rerouted"

  detailed_route -output_drc $closing_drc_report
  set closing_end [closing_time round$closing_round]
  set setup [tcl::mathfunc::min [dict get $closing_end slow setup] [dict get $closing_end fast setup]]
  set hold [tcl::mathfunc::min [dict get $closing_end slow hold] [dict get $closing_end fast hold]]
  if { $setup <= $closing_setup && $hold <= $closing_hold } {
    puts "closing: round $closing_round gained nothing"
    break
  }
  set closing_setup $setup
  set closing_hold $hold
}
