# SCAN ORDER BY CLOCK LEAF
# The chains are stitched by location before the tree exists, so neighbours
# in a chain mostly hang on different leaves, and each such shift path gets
# hold buffers. Once the tree is built, every chain is reordered so that the
# flops of one leaf follow each other, and the leaves go from the latest
# fast-corner arrival to the earliest in steps of 4 ps. A shift path then
# never captures on a leaf more than one step later than it launches. Each
# step walks the chain's strip once, up and down in turn, and a
# synchronizer's two stages move as one.

# Flop whose QN drives a net, through buffers and inverter pairs that
# repair put in, or "port" for a chain input.
proc scan_driver_flop { net traversed_name } {
  upvar $traversed_name traversed
  set inverted 0
  while { $net ne "NULL" && $net ne "" } {
    if { [$net getBTermCount] > 0 } {
      return [expr { $inverted ? "" : "port" }]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      return [expr { $inverted ? "" : $inst }]
    }
    if { [regexp {^(INV|CKINV)} $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![regexp {^(BUF|HB)} $master] } {
      return ""
    }
    lappend traversed $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_leaf { inst } {
  set net [[$inst findITerm CLK] getNet]
  return [expr { $net eq "NULL" ? "" : [$net getName] }]
}

set block [ord::get_db_block]
set scan_arrival_step 4.0
set traversed {}
set predecessor [dict create]
set gates {}
foreach inst [$block getInsts] {
  if { [string match scan_out_gate_* [$inst getName]] } {
    lappend gates $inst
  }
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  dict set predecessor [$inst getName] [scan_driver_flop [[$inst findITerm SI] getNet] traversed]
}

set links_before 0
set links_after 0
set chain_count 0
foreach gate $gates {
  set end_gate [$gate findITerm A]
  set last [scan_driver_flop [$end_gate getNet] traversed]
  set order {}
  set inst $last
  while { $inst ne "port" && $inst ne "" && [llength $order] <= [dict size $predecessor] } {
    lappend order $inst
    set inst [dict get $predecessor [$inst getName]]
  }
  set order [lreverse $order]
  if { $inst ne "port" } {
    puts "scan_reorder: chain of [$gate getName] does not trace back to a scan input, left as it is ([llength $order] flops, stopped at \"$inst\")"
    continue
  }
  set head [lindex $order 0]

  # Units and leaf groups
  set groups [dict create]
  for { set index 0 } { $index < [llength $order] } { incr index } {
    set inst [lindex $order $index]
    set unit [list $inst]
    if { [regexp {\.stage1(\$.*)?$} [$inst getName]] && $index + 1 < [llength $order] } {
      incr index
      lappend unit [lindex $order $index]
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    dict lappend groups [scan_leaf $inst] [list $y $unit]
  }

  # Leaf groups by arrival step, each step walked along the strip
  set steps [dict create]
  dict for {leaf units} $groups {
    set clock_pin [get_pins [iterm_name [[lindex $units 0 1 0] findITerm CLK]]]
    set step [expr {int(floor([pin_arrival $clock_pin min] / $scan_arrival_step))}]
    set y_sum 0.0
    foreach unit $units {
      set y_sum [expr {$y_sum + [lindex $unit 0]}]
    }
    dict lappend steps $step [list [expr {$y_sum / [llength $units]}] $units]
  }
  set new_order {}
  set upward 1
  foreach step [lsort -integer -decreasing [dict keys $steps]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach group [lsort -real $direction -index 0 [dict get $steps $step]] {
      foreach unit [lsort -integer $direction -index 0 [lindex $group 1]] {
        lappend new_order {*}[lindex $unit 1]
      }
    }
    set upward [expr {!$upward}]
  }

  for { set index 1 } { $index < [llength $order] } { incr index } {
    if { [scan_leaf [lindex $order $index]] ne [scan_leaf [lindex $order [expr {$index - 1}]]] } {
      incr links_before
    }
    if { [scan_leaf [lindex $new_order $index]] ne [scan_leaf [lindex $new_order [expr {$index - 1}]]] } {
      incr links_after
    }
  }

  # Restitching
  set previous [[$head findITerm SI] getNet]
  foreach inst $new_order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate [$end_gate getInst]
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $end_gate disconnect
  $end_gate connect $previous
  $gate setDoNotTouch $kept
  set box [[lindex $new_order end] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  incr chain_count
}

# Buffers that fed only a shift link before are removed.
set removed 0
set candidates [lsort -unique $traversed]
set changed 1
while { $changed } {
  set changed 0
  set kept {}
  foreach inst $candidates {
    set net [[$inst getFirstOutput] getNet]
    if { $net eq "NULL" || ([$net getITermCount] <= 1 && [$net getBTermCount] == 0) } {
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set candidates $kept
}
puts "scan_reorder: $chain_count chains, links across clock leaves $links_before before and $links_after after, $removed link buffers removed"
