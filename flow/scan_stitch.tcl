# SCAN CHAINS
# Runs after the first global placement. Scan flops are grouped by the clock
# port that reaches them, cut into chains of equal length by location, and
# stitched QN to SI, so every chain inverts once per flop.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_plan {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} hclk {16}}
set tree_fanout 24
set tree_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set mode_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]

# Follows a clock net back through clock gates, buffers and inverters to a port.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK} ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Net on an output pin, made if the pin is open.
proc scan_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Net on a port, made if the port is open.
proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Removes a tie or buffer cell that drives nothing any more, and what fed only it.
proc scan_remove_if_unloaded {inst} {
  while {$inst ne "" && $inst ne "NULL"} {
    set upstream ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$iterm getSigType] ni {SIGNAL}} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        return
      }
      if {[$iterm getIoType] eq "INPUT"} {
        set upstream [$net getFirstOutput]
      }
    }
    odb::dbInst_destroy $inst
    set inst [expr {$upstream in {"" NULL} ? "" : [$upstream getInst]}]
  }
}

# Centre of an instance in database units.
proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
if {![dict size $flops]} {
  error "scan_stitch: no scan flop in the design"
}

# A synchronizer's first stage is stitched right ahead of its second stage, so
# that no chain ends on it and its output feeds only its own second stage.
set second_by_prefix {}
dict for {name inst} $flops {
  if {[regexp {^(.*)\.q(\$.*)?$} $name -> prefix]} {
    dict lappend second_by_prefix $prefix $name
  }
}
set second_of {}
dict for {name inst} $flops {
  if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix]} {
    if {![dict exists $second_by_prefix $prefix] || [llength [dict get $second_by_prefix $prefix]] != 1} {
      error "scan_stitch: synchronizer $name has no single second stage"
    }
    dict set second_of $name [lindex [dict get $second_by_prefix $prefix] 0]
  }
}
set seconds [dict values $second_of]

set segments {}
set roots {}
dict for {name inst} $flops {
  if {$name in $seconds} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $root]} {
    error "scan_stitch: $name is clocked from '$root', which has no chain"
  }
  set members [list $inst]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $flops [dict get $second_of $name]]
  }
  dict lappend segments $root [list {*}[scan_centre $inst] $members]
}

# CHAINS
# Each clock's segments are cut into vertical strips of equal flop count, one
# chain a strip. A chain climbs the strip on every other flop and comes back
# down on the rest, so both ends lie at the south edge beside the test pins.
set chains {}
dict for {root indices} $chain_plan {
  if {![dict exists $segments $root]} {
    error "scan_stitch: no scan flop on $root"
  }
  set by_x [lsort -integer -index 0 [dict get $segments $root]]
  set total 0
  foreach segment $by_x {
    incr total [llength [lindex $segment 2]]
  }
  set count [llength $indices]
  set strip {}
  set filled 0
  set strip_index 0
  set seen 0
  foreach segment $by_x {
    lappend strip $segment
    incr filled [llength [lindex $segment 2]]
    incr seen
    if {$filled * $count >= $total * ($strip_index + 1) || $seen == [llength $by_x]} {
      set by_y [lsort -integer -index 1 $strip]
      set up {}
      set down {}
      set position 0
      foreach item $by_y {
        if {$position % 2 == 0} {
          lappend up $item
        } else {
          set down [linsert $down 0 $item]
        }
        incr position
      }
      set order {}
      foreach item [concat $up $down] {
        lappend order {*}[lindex $item 2]
      }
      dict set chains [lindex $indices $strip_index] $order
      incr strip_index
      set strip {}
    }
  }
  if {$strip_index != $count} {
    error "scan_stitch: $root gives $strip_index chains, $count wanted"
  }
}

# STITCHING
set test_mode [scan_port_net $block test_mode]
set link 0
dict for {index order} $chains {
  set previous [scan_port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [scan_output_net $block [$inst findITerm QN] "scan_link_$link"]
    incr link
  }

  # Scan output gate
  set out_net [scan_port_net $block "scan_out\[$index\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    scan_remove_if_unloaded $old
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set last [lindex $order end]
  $gate setLocation {*}[scan_centre $last]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous

  # The gate takes test_mode from a buffer of its own, so the long test_mode
  # net stays open to repair while the short net into the gate is kept.
  set buffer [odb::dbInst_create $block $mode_buffer "scan_mode_buffer_$index"]
  set mode_net [odb::dbNet_create $block "scan_mode_$index"]
  $buffer setLocation {*}[scan_centre $last]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $test_mode
  [$buffer findITerm Y] connect $mode_net
  [$gate findITerm B] connect $mode_net

  # Output buffer beside the port
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
}

# SCAN ENABLE TREE
# Every SE pin of a scan flop, and every clock gate whose SE is tied, is fed by
# a tree of buffers built bottom up over clusters of nearby pins.
set sinks {}
dict for {name inst} $flops {
  lappend sinks [list {*}[scan_centre $inst] [$inst findITerm SE]]
}
# Ties and buffers are removed inside the loop, so the gates are listed first.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
foreach inst $clock_gates {
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && $net ne ""} {
    set driver [$net getFirstOutput]
    if {$driver in {"" NULL} || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $enable disconnect
    scan_remove_if_unloaded [$driver getInst]
  }
  lappend sinks [list {*}[scan_centre $inst] $enable]
}

set scan_en [scan_port_net $block scan_en]
set buffer_count 0
while {[llength $sinks] > $tree_fanout} {
  set groups [expr {([llength $sinks] + $tree_fanout - 1) / $tree_fanout}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set column_size [expr {([llength $sinks] + $columns - 1) / $columns}]
  set by_x [lsort -integer -index 0 $sinks]
  set next_level {}
  for {set start 0} {$start < [llength $by_x]} {incr start $column_size} {
    set column [lsort -integer -index 1 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $tree_fanout} {
      set group [lrange $column $first [expr {$first + $tree_fanout - 1}]]
      set buffer [odb::dbInst_create $block $tree_buffer "scan_en_buffer_$buffer_count"]
      set net [odb::dbNet_create $block "scan_en_tree_$buffer_count"]
      incr buffer_count
      set x_sum 0
      set y_sum 0
      foreach sink $group {
        lassign $sink x y iterm
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
      }
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend next_level [list $x $y [$buffer findITerm A]]
    }
  }
  set sinks $next_level
}
foreach sink $sinks {
  [lindex $sink 2] connect $scan_en
}

# SUMMARY
set lengths [lmap {index order} $chains {llength $order}]
puts "scan_stitch: [dict size $chains] chains, [dict size $flops] scan flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan_stitch: [dict size $second_of] synchronizers kept whole, $buffer_count scan_en buffers"
