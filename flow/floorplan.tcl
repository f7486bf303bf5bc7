# CELLS KEPT FROM REPAIR
# The stock floorplan step repairs timing before any step sets the list.
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE FROM THE CELL AREA
# A frozen outline comes in as DIE_AREA and CORE_AREA and is kept as it is.
if { [info exists ::env(DIE_AREA)] && $::env(DIE_AREA) != "" } {
  puts "floorplan: outline fixed at $::env(DIE_AREA)"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Cell area with scan: each flop without a scan twin grows to a scan flop.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if { [regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive vt] } {
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set scan_growth [expr {$scan_growth + ([$scan_master getWidth] - [$master getWidth]) \
      * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cell_area [expr {$cell_area + $scan_growth}]
puts [format "floorplan: cells %.0f um2 with scan (%.0f for scan), macros %.0f um2" \
  $cell_area $scan_growth $macro_area]

# Before every unit has landed the estimate stands in for the netlist.
if { $::env(FLOORPLAN_CELL_AREA) != "" } {
  set cell_area $::env(FLOORPLAN_CELL_AREA)
  puts [format "floorplan: sized for %.0f um2 of cells" $cell_area]
}

set core_area [expr {$cell_area / $::env(FLOORPLAN_UTILIZATION) + $macro_area}]
set core_height [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]

# Rows come in pairs, so the rails of the top and bottom rows match.
set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set margin $::env(FLOORPLAN_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "floorplan: core %.3f x %.3f um, %.0f um2, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
