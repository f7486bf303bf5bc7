# MACRO COLUMNS
# From west: projection, field pair, previous cache, centre, next cache,
# output registers. A pair of columns faces across a pin channel. The
# north and south bands run the full width above and below the columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set density $::env(FLOORPLAN_REGION_DENSITY)
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Banks by unit and index
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {(u_field_fwd|u_field_bwd|u_cache_prev|u_cache_next).*g_bank\\?\[([0-9]+)\\?\]} \
          $name -> unit index] } {
    error "macros: $name belongs to no known bank array"
  }
  dict set banks $unit $index $name
}

# Columns, west to east, each listed bottom to top with its pin side.
# A cache pair holds one word-column parity, bank {y[2:0], wx[0]}.
proc bank_column { banks unit indexes } {
  set column {}
  foreach index $indexes {
    lappend column [dict get $banks $unit $index]
  }
  return $column
}
set field_column_fwd [bank_column $banks u_field_fwd {0 1 2 3}]
set field_column_bwd [bank_column $banks u_field_bwd {0 1 2 3}]
set column_banks 4

# Stacked macros stand two M4 tracks apart. The pins nearest the top and
# bottom edges are 0.048 um inside, and the wide-metal spacing to the next
# macro's M4 obstruction is 0.072 um, so abutted macros leave every wire into
# those pins short of spacing. The gap lies inside the row halo.
set stack_gap 0.096
set stack_pitch [expr {$macro_height + $stack_gap}]
set column_height [expr {$column_banks * $macro_height + ($column_banks - 1) * $stack_gap}]

# Channel widths from the flops each channel holds: a scan flop and as
# much again in its enable, select and buffer cells, at the region density,
# plus the placement halo on both sides.
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($dbu * $dbu)}]
set channel_flops [dict create {*}$::env(FLOORPLAN_CHANNEL_FLOPS)]
proc channel_width { flops flop_area density height halo } {
  return [expr {2 * $flops * $flop_area / ($density * $height) + 2 * $halo}]
}
set field_channel [channel_width [dict get $channel_flops field] $flop_area $density $column_height $halo]
set cache_channel [channel_width [dict get $channel_flops cache] $flop_area $density $column_height $halo]

# Free width goes to the west, centre and east regions by their cell area,
# and free height to the north and south bands the same way. Each strip
# first gets the halo of the columns beside it, which no cell may use.
set region_area [dict create {*}$::env(FLOORPLAN_REGION_AREA)]
set free_width [expr {$core_ux - $core_lx - 10 * $macro_width - $field_channel - 4 * $cache_channel - 4 * $halo}]
set side_area [expr {[dict get $region_area west] + [dict get $region_area centre] + [dict get $region_area east]}]
set west_width [expr {$halo + $free_width * [dict get $region_area west] / $side_area}]
set centre_width [expr {2 * $halo + $free_width * [dict get $region_area centre] / $side_area}]

# The east strip keeps rows that an M9 strap of each net can reach, or the
# grid removes them and the pixel registers lose their place by the pins.
set east_least [expr {$halo + $::env(SUPPLY_STRAP_PITCH)}]
set east_width [expr {$free_width + 4 * $halo - $west_width - $centre_width}]
if { $east_width < $east_least } {
  set centre_width [expr {$centre_width - ($east_least - $east_width)}]
}
set free_height [expr {$core_uy - $core_ly - $column_height}]
set south_height [expr {$free_height * [dict get $region_area south] \
  / ([dict get $region_area south] + [dict get $region_area north])}]

# Macro origins sit on a 2.16 um grid in y, so the M4 pins fall on M4
# tracks and the columns on whole row pairs, and on 0.432 um in x.
proc snap { value step } {
  return [expr {$step * round($value / $step)}]
}
set column_y [snap [expr {$core_ly + $south_height}] 2.16]

set x [expr {$core_lx + $west_width}]
set columns {}
lappend columns [list $x MY $field_column_fwd]
set x [expr {$x + $macro_width + $field_channel}]
lappend columns [list $x R0 $field_column_bwd]
foreach {unit start} {u_cache_prev 0 u_cache_next 1} {
  foreach parity {0 1} {
    set lower {}
    set upper {}
    foreach row {0 1 2 3} {
      lappend lower [expr {2 * $row + $parity}]
      lappend upper [expr {2 * ($row + 4) + $parity}]
    }
    if { $unit == "u_cache_next" && $parity == 0 } {
      set x [expr {$x + $centre_width}]
    }
    set x [expr {$x + $macro_width}]
    lappend columns [list $x MY [bank_column $banks $unit $lower]]
    set x [expr {$x + $macro_width + $cache_channel}]
    lappend columns [list $x R0 [bank_column $banks $unit $upper]]
  }
}

# No M9 strap may cross the edge of a column. A strap over the end of a
# macro's M8 straps gets a partial via array there, which breaks V8 cut
# spacing and M8 minimum step, and over the seam of back-to-back columns it
# lands vias on both macros 0.13 um apart. Each column, or back-to-back pair,
# moves by the least step, up to 3 um, that keeps its edges
# 0.25 um clear of the straps of either net.
set strap_pitch $::env(SUPPLY_STRAP_PITCH)
set strap_offset $::env(SUPPLY_STRAP_OFFSET)
set half_pitch [expr {$strap_pitch / 2.0}]
set pair_gap [expr {0.432 * ceil($macro_width / 0.432) - $macro_width}]

proc strap_clearance { edges core_lx offset half_pitch } {
  set clearance 1e9
  foreach edge $edges {
    set phase [expr {fmod($edge - $core_lx - $offset, $half_pitch)}]
    if { $phase < 0 } {
      set phase [expr {$phase + $half_pitch}]
    }
    set clearance [expr {min($clearance, min($phase, $half_pitch - $phase) - 0.4)}]
  }
  return $clearance
}

set previous_edge 0
set pair_second 0
set shifts {}
set clearances {}
for { set index 0 } { $index < [llength $columns] } { incr index } {
  lassign [lindex $columns $index] x orient names
  set raw_x $x
  set x [expr {$pair_second ? $previous_edge : max($x, $previous_edge)}]
  set next_x [lindex $columns [expr {$index + 1}] 0]
  if { !$pair_second } {
    set x [expr {0.432 * ceil($x / 0.432 - 1e-6)}]
    set edges [list 0 $macro_width]
    if { $next_x != "" && abs($next_x - $raw_x - $macro_width) < 1e-6 } {
      lappend edges [expr {$macro_width + $pair_gap}] [expr {2 * $macro_width + $pair_gap}]
      set pair_second 1
    }
    set steps [expr {int(ceil($half_pitch / 0.432))}]
    set best_x $x
    set best_clearance -1e9
    for { set step -$steps } { $step <= $steps } { incr step } {
      set candidate [expr {$x + 0.432 * $step}]
      if { $candidate < $previous_edge - 1e-6 || $candidate + [lindex $edges end] > $core_ux + 1e-6 } {
        continue
      }
      set clearance [strap_clearance [lmap edge $edges {expr {$candidate + $edge}}] $core_lx $strap_offset $half_pitch]
      set enough [expr {min($clearance, 0.25)}]
      if { $enough > $best_clearance + 1e-6 \
           || (abs($enough - $best_clearance) < 1e-6 && abs($step) < abs(($best_x - $x) / 0.432) - 1e-6) } {
        set best_x $candidate
        set best_clearance $enough
        set best_actual $clearance
      }
    }
    lappend shifts [format %.2f [expr {$best_x - $x}]]
    lappend clearances [format %.2f $best_actual]
    set x $best_x
  } else {
    set pair_second 0
  }
  set x [expr {0.432 * ceil($x / 0.432 - 1e-6)}]
  set previous_edge [expr {$x + $macro_width}]
  set y $column_y
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $stack_pitch}]
  }
}

puts [format "macros: channels %.2f um (field) and %.2f um (cache), west %.2f, centre %.2f, east %.2f um" \
  $field_channel $cache_channel $west_width $centre_width \
  [expr {$free_width + 4 * $halo - $west_width - $centre_width}]]
puts "macros: columns moved by $shifts um, clear of the M9 straps by $clearances um"
puts [format "macros: columns from y %.2f to %.2f um, south band %.2f um, north band %.2f um" \
  $column_y [expr {$column_y + $column_height}] [expr {$column_y - $core_ly}] \
  [expr {$core_uy - $column_y - $column_height}]]
