# REGION DENSITY
# Regions follow the macro columns: the bands above and below them, and the
# strips of core between column groups, named west to east.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

set spans {}
set band_ly $core_uy
set band_uy $core_ly
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend spans [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  set band_ly [expr {min($band_ly, [$box yMin] / $dbu)}]
  set band_uy [expr {max($band_uy, [$box yMax] / $dbu)}]
}

# Strips between column groups; abutted columns form one group.
set regions [list [list north $core_lx $band_uy $core_ux $core_uy] \
  [list south $core_lx $core_ly $core_ux $band_ly]]
set strip_names {west field_channel prev_channel_0 prev_channel_1 centre next_channel_0 next_channel_1 east}
set edge $core_lx
set index 0
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if { $left > $edge + 0.5 } {
    lappend regions [list [lindex $strip_names $index] $edge $band_ly $left $band_uy]
    incr index
  }
  set edge [expr {max($edge, $right)}]
}
lappend regions [list [lindex $strip_names $index] $edge $band_ly $core_ux $band_uy]

set cell_area [dict create]
set flop_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  foreach region $regions {
    lassign $region name lx ly ux uy
    if { $x >= $lx && $x < $ux && $y >= $ly && $y < $uy } {
      dict incr cell_area $name [expr {round([$master getWidth] * [$master getHeight] / $dbu / $dbu * 1000)}]
      if { [$master isSequential] } {
        dict incr flop_count $name
      }
      break
    }
  }
}

puts [format "%-16s %8s %8s %8s %8s %8s" region width height cells flops density]
foreach region $regions {
  lassign $region name lx ly ux uy
  set area [expr {($ux - $lx) * ($uy - $ly)}]
  set cells [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] / 1000.0 : 0}]
  set flops [expr {[dict exists $flop_count $name] ? [dict get $flop_count $name] : 0}]
  puts [format "%-16s %8.2f %8.2f %8.0f %8d %7.1f%%" $name [expr {$ux - $lx}] [expr {$uy - $ly}] \
    $cells $flops [expr {100.0 * $cells / $area}]]
}
