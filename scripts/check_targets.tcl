set misses 0

# OPEN TARGETS
# A miss that signoff/pending lists under targets-NAME (spaces as dashes) is
# printed as open and does not fail the check. A listed target that is met
# fails, so that a stale row is removed.
set ::open_rows {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if { [file readable $pending_file] } {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if { [regexp {^(targets-\S+)} $line -> key] } {
      lappend ::open_rows $key
    }
  }
  close $handle
}

proc target { name measured limit ok } {
  set key "targets-[string map {" " -} $name]"
  set listed [expr {[lsearch -exact $::open_rows $key] >= 0}]
  if { $ok && $listed } {
    puts [format "%-4s  %-30s %-34s %s (met, but listed as $key)" "MISS" $name $measured $limit]
    incr ::misses
  } elseif { $ok } {
    puts [format "%-4s  %-30s %-34s %s" "ok" $name $measured $limit]
  } elseif { $listed } {
    puts [format "%-4s  %-30s %-34s %s" "OPEN" $name $measured $limit]
  } else {
    puts [format "%-4s  %-30s %-34s %s" "MISS" $name $measured $limit]
    incr ::misses
  }
}

proc give_up { message } {
  puts "MISS  cannot check: $message"
  exit 1
}

# INPUTS
foreach name {CHECK_DEF CHECK_FLOW_CONFIG CHECK_LEFS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_FLOW_CONFIG) $::env(CHECK_LEFS)] {
  if { ![file readable $path] } {
    give_up "$path is missing"
  }
}

# FLOW SETTINGS
# Plain assignments only. A value that still holds a make reference after
# the earlier assignments are substituted cannot be judged.
set settings [dict create]
set handle [open $::env(CHECK_FLOW_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    foreach {reference inner} [regexp -all -inline {\$\(([A-Z0-9_]+)\)} $value] {
      if { [dict exists $settings $inner] } {
        set value [string map [list $reference [dict get $settings $inner]] $value]
      }
    }
    dict set settings $name $value
  }
}
close $handle

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    give_up "$name is not set in $::env(CHECK_FLOW_CONFIG)"
  }
  set value [dict get $::settings $name]
  if { [string match {*$(*} $value] || $value == "" } {
    give_up "$name has no plain value ($value)"
  }
  return $value
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if { $block == "NULL" } {
  give_up "$::env(CHECK_DEF) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
if { [$die dx] <= 0 || [$core dx] <= 0 } {
  give_up "the DEF has no die area or no rows"
}

# Cells are the synthesized logic with scan, without taps, fill or decap.
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} \
             && ![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]] } {
    lappend cells $inst
  }
}
if { [llength $cells] == 0 } {
  give_up "the DEF has no standard cells"
}
if { [llength $macros] == 0 } {
  give_up "the DEF has no macros"
}

# OUTLINE
# A 1.4 core plus the fixed die margin on each side comes to about 1.39, and
# the outline is snapped to row pairs and sites, so 2% is allowed.
set aspect [expr {double([$die dx]) / [$die dy]}]
target "outline aspect" [format "%.3f (%.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]] \
  "1.40 +- 0.03, width over height" [expr {abs($aspect - 1.4) <= 0.03}]
set aspect_setting [setting FLOORPLAN_ASPECT]
target "outline aspect setting" $aspect_setting "1.4" [expr {abs($aspect_setting - 1.4) < 1e-6}]

# UTILIZATION
# The outline is snapped to row pairs and sites (about 0.1 point), and the
# rest of the point is for tie cells and the first placement's buffers.
set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
target "utilization" [format "%.1f%% (%.0f um2 over %.0f - %.0f)" $utilization $cell_area $core_area $macro_area] \
  "58% +- 1" [expr {abs($utilization - 58.0) <= 1.0}]
set utilization_setting [setting FLOORPLAN_UTILIZATION]
target "utilization setting" $utilization_setting "0.58" [expr {abs($utilization_setting - 0.58) < 1e-6}]

# THRESHOLD MIX
set slvt 0
foreach inst $cells {
  if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / [llength $cells]}]
target "SLVT share" [format "%.1f%% (%d of %d)" $slvt_share $slvt [llength $cells]] "at most 25%" \
  [expr {$slvt_share <= 25.0}]

# MACRO ORIENTATION
set turned {}
foreach inst $macros {
  if { [$inst getOrient] ni {R0 MY} } {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
target "macro orientation" "[llength $turned] of [llength $macros] not R0 or MY" "R0 or MY" \
  [expr {[llength $turned] == 0}]
foreach line [lrange $turned 0 9] {
  puts "      $line"
}

# MACRO PINS
# Signal pins only on M4, all on one long edge of the master.
set bad_masters {}
set masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
foreach name $masters {
  set master [[ord::get_db] findMaster $name]
  set width [$master getWidth]
  set height [$master getHeight]
  set edges {}
  set layers {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if { [$box xMin] == 0 } {
          lappend edges west
        } elseif { [$box xMax] == $width } {
          lappend edges east
        } elseif { [$box yMin] == 0 } {
          lappend edges south
        } elseif { [$box yMax] == $height } {
          lappend edges north
        } else {
          lappend edges inside
        }
      }
    }
  }
  set edges [lsort -unique $edges]
  set layers [lsort -unique $layers]
  set long_edges [expr {$height >= $width ? {west east} : {south north}}]
  if { $layers != "M4" || [llength $edges] != 1 || [lindex $edges 0] ni $long_edges } {
    lappend bad_masters "$name: edges $edges, layers $layers"
  }
}
target "macro pins" "[llength $bad_masters] of [llength $masters] masters off" "M4, one long edge" \
  [expr {[llength $bad_masters] == 0}]
foreach line $bad_masters {
  puts "      $line"
}

# MACRO COLUMNS
# Macros that share their left and right edges form a column. Each must be
# abutted to the next, and columns face each other in pairs: pins east,
# channel, pins west. A gap of up to 0.1 um counts as abutted, because the
# pins nearest a macro's top and bottom edges need 0.096 um of M4 spacing to
# the next macro, which leaves no room for a track between them.
set columns [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend columns "[$box xMin] [$box xMax]" $inst
}
set gaps 0
set overlaps 0
set column_boxes {}
foreach key [lsort -integer -index 0 [dict keys $columns]] {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [dict get $columns $key]]
  for { set index 1 } { $index < [llength $stack] } { incr index } {
    set below [[lindex $stack [expr {$index - 1}]] getBBox]
    set above [[lindex $stack $index] getBBox]
    set gap [expr {[$above yMin] - [$below yMax]}]
    if { $gap < 0 || $gap > round(0.1 * $dbu) } {
      incr gaps
    }
  }
  set first [lindex $stack 0]
  set pin_box [[lindex [$first getITerms] 0] getBBox]
  foreach iterm [$first getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set first_box [$first getBBox]
  set facing [expr {[$pin_box xMin] == [$first_box xMin] ? "west" : "east"}]
  lassign $key lx ux
  lappend column_boxes [list $lx [[[lindex $stack 0] getBBox] yMin] $ux \
    [[[lindex $stack end] getBBox] yMax] $facing [llength $stack]]
}
for { set index 1 } { $index < [llength $column_boxes] } { incr index } {
  if { [lindex $column_boxes $index 0] < [lindex $column_boxes [expr {$index - 1}] 2] } {
    incr overlaps
  }
}
set heights [lsort -unique [lmap column $column_boxes {lindex $column 5}]]
target "macro columns" "[llength $column_boxes] columns of [join $heights /], $gaps gaps, $overlaps overlaps" \
  "abutted columns" [expr {$gaps == 0 && $overlaps == 0}]

set unpaired 0
set index 0
while { $index < [llength $column_boxes] } {
  set west_column [lindex $column_boxes $index]
  set east_column [lindex $column_boxes [expr {$index + 1}]]
  if { $east_column == "" || [lindex $west_column 4] != "east" || [lindex $east_column 4] != "west" } {
    incr unpaired
    incr index
  } else {
    incr index 2
  }
}
target "macro column pairs" "$unpaired columns not facing a partner" "pins face across a channel" \
  [expr {$unpaired == 0}]

# KEEP-OUTS
# No row and no cell inside a column grown by the flow's halo.
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set keep_outs {}
foreach column $column_boxes {
  lassign $column lx ly ux uy
  lappend keep_outs [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] \
    [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
}
proc intrudes { box } {
  foreach keep_out $::keep_outs {
    lassign $keep_out lx ly ux uy
    if { [$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly } {
      return 1
    }
  }
  return 0
}
set rows_in 0
foreach row [$block getRows] {
  if { [intrudes [$row getBBox]] } {
    incr rows_in
  }
}
set cells_in 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [intrudes [$inst getBBox]] } {
    incr cells_in
  }
}
target "macro keep-outs" "$rows_in rows, $cells_in cells inside" \
  "halo [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um" \
  [expr {$rows_in == 0 && $cells_in == 0}]

# REGION DENSITY
# Regions are the bands above and below the columns and the strips beside
# and between them. A region's room is the row area inside it, so halos and
# macros do not count. Cells are counted by their centre.
set columns_ly [tcl::mathfunc::min {*}[lmap column $column_boxes {lindex $column 1}]]
set columns_uy [tcl::mathfunc::max {*}[lmap column $column_boxes {lindex $column 3}]]
set regions [list [list "south band" [$core xMin] [$core yMin] [$core xMax] $columns_ly] \
  [list "north band" [$core xMin] $columns_uy [$core xMax] [$core yMax]]]
set left [$core xMin]
set number 0
foreach column $column_boxes {
  if { [lindex $column 0] > $left } {
    lappend regions [list "strip $number" $left $columns_ly [lindex $column 0] $columns_uy]
    incr number
  }
  set left [lindex $column 2]
}
if { [$core xMax] > $left } {
  lappend regions [list "strip $number" $left $columns_ly [$core xMax] $columns_uy]
}
proc overlap_area { lx ly ux uy box } {
  set dx [expr {min($ux, [$box xMax]) - max($lx, [$box xMin])}]
  set dy [expr {min($uy, [$box yMax]) - max($ly, [$box yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? [um $dx] * [um $dy] : 0.0}]
}
set cell_centres {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend cell_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[um [$box getDX]] * [um [$box getDY]]}]
}
set worst_region ""
set worst_density 0.0
foreach region $regions {
  lassign $region name lx ly ux uy
  set room 0.0
  foreach row [$block getRows] {
    set room [expr {$room + [overlap_area $lx $ly $ux $uy [$row getBBox]]}]
  }
  set used 0.0
  foreach {x y area} $cell_centres {
    if { $x >= $lx && $x < $ux && $y >= $ly && $y < $uy } {
      set used [expr {$used + $area}]
    }
  }
  if { $room <= 0.0 } {
    set density [expr {$used > 0.0 ? 100.0 : 0.0}]
  } else {
    set density [expr {100.0 * $used / $room}]
  }
  puts [format "      %-12s %8.1f um2 of cells in %8.1f um2 of rows, %5.1f%%" $name $used $room $density]
  if { $density >= $worst_density } {
    set worst_density $density
    set worst_region $name
  }
}
target "region density" [format "%.1f%% (%s)" $worst_density $worst_region] "at most 65% in any region" \
  [expr {$worst_density <= 65.0}]

# PINS
# Edge from the side of the die that the pin touches. North and south pins
# are on M5 or M7, west and east pins on M4 or M6.
set die_mx [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_counts [dict create north 0 south 0 west 0 east 0]
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^prev_fill_} $name] } {
    set want "north west"
  } elseif { [regexp {^next_fill_} $name] } {
    set want "north east"
  } elseif { [regexp {^vec_} $name] } {
    set want west
  } elseif { [regexp {^pix_} $name] } {
    set want east
  } elseif { [regexp {^(h[a-z]+|irq|test_mode|scan_en|scan_in|scan_out|core_clk|core_rst_n)\M} $name] } {
    set want south
  } else {
    lappend misplaced "$name belongs to no interface"
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
    lappend misplaced "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } else {
    set edge inside
  }
  set half [expr {([$box xMin] + [$box xMax]) / 2 < $die_mx ? "west" : "east"}]
  if { $edge != [lindex $want 0] || ([llength $want] == 2 && $half != [lindex $want 1]) } {
    lappend misplaced "$name on $edge ($half half), wants $want"
    continue
  }
  dict incr pin_counts $edge
  set layer [[$box getTechLayer] getName]
  set layers [expr {$edge in {north south} ? {M5 M7} : {M4 M6}}]
  if { $layer ni $layers } {
    lappend wrong_layer "$name on $layer, wants [join $layers { or }]"
  }
}
target "pin edges" "[llength $misplaced] misplaced ([join [lmap {edge count} $pin_counts {list $edge $count}] {, }])" \
  "fill north, AHB and test south, vec west, pix east" [expr {[llength $misplaced] == 0}]
foreach line [lrange $misplaced 0 9] {
  puts "      $line"
}
target "pin layers" "[llength $wrong_layer] on other layers" "M5/M7 north and south, M4/M6 west and east" \
  [expr {[llength $wrong_layer] == 0}]
foreach line [lrange $wrong_layer 0 9] {
  puts "      $line"
}

# ROUTING LAYERS
# Routed wires are judged by sign-off. The flow's settings are held here.
set tech [[ord::get_db] getTech]
proc level { name } {
  set layer [$::tech findLayer $name]
  if { $layer == "NULL" || [$layer getRoutingLevel] == 0 } {
    give_up "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
target "signal layers setting" "$lowest to $highest" "within M1 to M7" \
  [expr {[level $lowest] >= [level M1] && [level $highest] <= [level M7]}]

# SUPPLY GRID
# Straps on M8 and M9 for both nets. Stripes on M3 to M7 only over macros,
# where their supply pins are reached.
set supply_nets 0
set strap_layers [dict create]
set stray_stripes 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  incr supply_nets
  dict set strap_layers [$net getName] {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [$sbox getWireShapeType] != "STRIPE" } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      dict lappend strap_layers [$net getName] $layer
      if { $layer ni {M1 M2 M8 M9} } {
        set over_macro 0
        foreach inst $macros {
          set box [$inst getBBox]
          if { [$sbox xMin] >= [$box xMin] - $halo_x && [$sbox xMax] <= [$box xMax] + $halo_x \
               && [$sbox yMin] >= [$box yMin] - $halo_y && [$sbox yMax] <= [$box yMax] + $halo_y } {
            set over_macro 1
            break
          }
        }
        if { !$over_macro } {
          incr stray_stripes
        }
      }
    }
  }
}
set strap_summary {}
set straps_ok [expr {$supply_nets >= 2 && $stray_stripes == 0}]
dict for {name layers} $strap_layers {
  set layers [lsort -unique $layers]
  lappend strap_summary "$name [join $layers /]"
  if { "M8" ni $layers || "M9" ni $layers } {
    set straps_ok 0
  }
}
target "supply straps" "[join $strap_summary {, }]; $stray_stripes stray" "M8 and M9 on each net" $straps_ok

set supply_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
target "supply pins" [expr {$supply_pins == "" ? "none" : [join $supply_pins /]}] "M9" \
  [expr {$supply_pins == "M9"}]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_trace.tcl]
lassign [trace_scan_chains $block] chains on_chain broken
foreach chain $chains {
  lassign $chain index flops parity domains
  puts [format "      chain %2d  %6d flops  %s  %s" $index $flops [join $domains /] \
    [expr {$parity ? "inverting" : "non-inverting"}]]
}
target "scan chains connected" "[llength $broken] broken" "scan_in\[k\] to scan_out\[k\], k = 0 to 16" \
  [expr {[llength $broken] == 0}]
foreach line $broken {
  puts "      $line"
}

set core_lengths {}
set hclk_chains 0
set mixed 0
foreach chain $chains {
  lassign $chain index flops parity domains
  if { $domains == "core_clk" } {
    lappend core_lengths $flops
  } elseif { $domains == "hclk" } {
    incr hclk_chains
  } else {
    incr mixed
  }
}
target "scan chains by clock" "[llength $core_lengths] core_clk, $hclk_chains hclk, $mixed other" \
  "16 core_clk, 1 hclk, one clock each" \
  [expr {[llength $core_lengths] == 16 && $hclk_chains == 1 && $mixed == 0}]

# The shift time follows the longest chain. Stitching by location may not
# split the flops exactly, so 2% of the mean length is allowed.
if { [llength $core_lengths] > 0 } {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set mean [expr {[tcl::mathop::+ {*}$core_lengths] / double([llength $core_lengths])}]
  set allowed [expr {max(1, int(ceil(0.02 * $mean)))}]
  target "scan chain balance" "$shortest to $longest flops" "spread at most $allowed (2% of mean)" \
    [expr {$shortest > 0 && $longest - $shortest <= $allowed}]
} else {
  target "scan chain balance" "no core_clk chain" "spread at most 2% of mean" 0
}

# Full scan: every flop is on a chain but the asynchronous-reset flops of
# the reset synchronizers, which have no scan twin.
set off_chain {}
set async_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFASR} $master] } {
    incr async_flops
  } elseif { [regexp {^(SDF|DFF|DHL|DLL)} $master] && ![dict exists $on_chain [$inst getName]] } {
    lappend off_chain "[$inst getName] ($master)"
  }
}
target "full scan" "[llength $off_chain] flops off the chains, $async_flops asynchronous" \
  "every flop but asynchronous ones" [expr {[llength $off_chain] == 0}]
foreach line [lrange $off_chain 0 9] {
  puts "      $line"
}

# VERDICT
if { $misses > 0 } {
  puts "check-targets: $misses missed"
  exit 1
}
puts "check-targets: every target met"
exit 0
