set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro takes the net that feeds the leaf buffer nearest to it, a
# level above the flops, about one buffer delay (50 ps at the fast corner
# with the wire to the macro) ahead of them. That meets the macros' input
# hold with few buffers.
proc tree_buffer { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {sram root_name} $::sram_clock_nets {
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [tree_buffer $load] } {
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        set drives_sink 1
      }
    }
    if { $drives_sink } {
      lappend leaves $net
    }
  }

  set sram_inst [$block findInst $sram]
  lassign [inst_centre $sram_inst] sx sy
  set best_net [$block findNet $root_name]
  set best_distance -1
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set buffer [$driver getInst]
    lassign [inst_centre $buffer] bx by
    set distance [expr {abs($bx - $sx) + abs($by - $sy)}]
    if { $best_distance < 0 || $distance < $best_distance } {
      foreach term [$buffer getITerms] {
        if { [$term isInputSignal] } {
          set best_net [$term getNet]
        }
      }
      set best_distance $distance
    }
  }
  [$sram_inst findITerm clk] connect $best_net
}
puts "cts: [dict size $::sram_clock_nets] SRAM clock pins back on the register tree"

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(FRC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
