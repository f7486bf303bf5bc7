set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_arrivals.tcl]

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(FRC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each macro gets a buffer of its own, placed 4 um from a tree buffer whose
# input it shares, toward the macro, so that taps of one net do not pile up
# on one stretch of rail. The tap is the one whose arrival, with the buffer
# and the wire to the macro, comes nearest to 50 ps ahead of the mean flop
# arrival at the fast corner and to the same share of the mean at the slow
# corner. That meets the macros' 50 ps input hold with few hold buffers and
# gives the read path the same lead. Aimed at the fast corner alone, the taps
# came off the top of the tree with long wires, which do not slow down with
# the cells, and led the flops by up to 160 ps at the slow corner: the input
# paths lost that much setup, and reads into late flops needed hold buffers.
# The second pass aims again with the first pass's mean miss at each corner
# taken into the estimate, since the taps' load moves the flops a little.
# The port net and the first tree level are left out, and a tree net takes
# at most six taps: more load there would move every flop.
set sram_lead 50.0
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

proc inverting { inst } {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Tree buffer inputs on true-phase nets, by walking down from the root.
set taps {}
set root_net [$block findNet [lindex [dict values $::sram_clock_nets] 0]]
set queue [list [list $root_net 0 0]]
while { [llength $queue] > 0 } {
  lassign [lindex $queue 0] net inverted level
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { ![regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]] } {
      continue
    }
    if { !$inverted && $level >= 2 } {
      lassign [$iterm getAvgXY] found x y
      lappend taps [list $net [get_pins [iterm_name $iterm]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set output [$load getFirstOutput]
    if { $output != "NULL" && [$output getNet] != "NULL" } {
      lappend queue [list [$output getNet] [expr {$inverted ^ [inverting $load]}] [expr {$level + 1}]]
    }
  }
}

# Buffer and wire delay, fitted on the trial layout at the fast corner and
# scaled for the buffer at the slow one.
proc tap_delay { distance corner } {
  if { $corner == "fast" } {
    return [expr {16.0 + 0.75 * $distance}]
  }
  return [expr {29.0 + 0.8 * $distance}]
}

set sram_buffer [dict create]
set index 0
foreach sram [lsort [dict keys $::sram_clock_nets]] {
  set inst [$block findInst $sram]
  set buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  dict set sram_buffer $sram $buffer
  incr index
}

set fast_bias 0.0
set slow_bias 0.0
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set flops [register_clock_pins core_clk]
  set fast_mean [mean_arrival $flops min]
  set slow_mean [mean_arrival $flops max]
  set sram_target [expr {$fast_mean - $sram_lead}]
  set slow_target [expr {$slow_mean - $sram_lead * $slow_mean / $fast_mean}]
  set tap_arrival [lmap tap $taps {pin_arrival [lindex $tap 1] min}]
  set tap_slow_arrival [lmap tap $taps {pin_arrival [lindex $tap 1] max}]
  set estimates [dict create]
  set tap_count [dict create]
  set tap_spots {}
  dict for {sram buffer} $sram_buffer {
    set clock_pin [[$block findInst $sram] findITerm clk]
    lassign [$clock_pin getAvgXY] found px py
    set px [expr {$px / double($dbu)}]
    set py [expr {$py / double($dbu)}]
    set best_score -1
    foreach tap $taps arrival $tap_arrival slow_arrival $tap_slow_arrival {
      lassign $tap net pin x y
      if { [dict exists $tap_count $net] && [dict get $tap_count $net] >= 6 } {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      set estimate [expr {$arrival + [tap_delay $distance fast] + $fast_bias}]
      set slow_estimate [expr {$slow_arrival + [tap_delay $distance slow] + $slow_bias}]
      set score [expr {abs($estimate - $sram_target) + abs($slow_estimate - $slow_target) + 0.05 * $distance}]
      if { $best_score < 0 || $score < $best_score } {
        set best_score $score
        set best [list $net $pin $x $y $distance $estimate $slow_estimate]
      }
    }
    lassign $best net pin x y distance estimate slow_estimate
    dict set estimates $sram [list $estimate $slow_estimate]
    dict incr tap_count $net
    set input [$buffer findITerm A]
    if { [$input getNet] != $net } {
      $input disconnect
      $input connect $net
    }
    # Two taps at one spot draw their current from one short stretch of
    # rail, which gave the worst drop of the trial, so a later one moves on.
    set reach 4.0
    while 1 {
      set step [expr {min(1.0, $reach / max($distance, 1.0))}]
      set bx [expr {$x + $step * ($px - $x)}]
      set by [expr {$y + $step * ($py - $y)}]
      set crowded 0
      foreach spot $tap_spots {
        if { abs([lindex $spot 0] - $bx) + abs([lindex $spot 1] - $by) < 2.0 } {
          set crowded 1
        }
      }
      if { !$crowded || $step >= 1.0 } {
        break
      }
      set reach [expr {$reach + 2.0}]
    }
    lappend tap_spots [list $bx $by]
    $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($by * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement

  set worst 0.0
  set slow_worst 0.0
  set fast_miss 0.0
  set slow_miss 0.0
  dict for {sram buffer} $sram_buffer {
    set clock_pin [get_pins [iterm_name [[$block findInst $sram] findITerm clk]]]
    set arrival [pin_arrival $clock_pin min]
    set slow_arrival [pin_arrival $clock_pin max]
    set worst [expr {max($worst, abs($arrival - $sram_target))}]
    set slow_worst [expr {max($slow_worst, abs($slow_arrival - $slow_target))}]
    lassign [dict get $estimates $sram] estimate slow_estimate
    set fast_miss [expr {$fast_miss + $arrival - $estimate}]
    set slow_miss [expr {$slow_miss + $slow_arrival - $slow_estimate}]
  }
  set fast_bias [expr {$fast_bias + $fast_miss / [dict size $sram_buffer]}]
  set slow_bias [expr {$slow_bias + $slow_miss / [dict size $sram_buffer]}]
  puts [format "cts: SRAM tap pass %d, targets %.1f and %.1f ps, worst miss %.1f and %.1f ps, mean miss %.1f and %.1f ps" \
    $pass $sram_target $slow_target $worst $slow_worst \
    [expr {$fast_miss / [dict size $sram_buffer]}] [expr {$slow_miss / [dict size $sram_buffer]}]]
}
global_connect

source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING REPAIR
estimate_parasitics -placement
report_clock_arrivals
set cells_before [llength [$block getInsts]]
repair_timing_helper
puts "cts: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals
report_worst_slack -max
report_worst_slack -min
