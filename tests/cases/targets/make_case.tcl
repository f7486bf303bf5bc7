# A small placed design that meets every target of the floorplan check, and
# variants of it that each break one target. CASE names the variant,
# CASE_DEF the DEF to write, CHECK_LEFS the views to read.
set case $::env(CASE)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] frc]
$block setDefUnits 1000
proc layer { name } {
  return [$::tech findLayer $name]
}
proc master { name } {
  return [$::db findMaster $name]
}
set site ""
foreach lib [$db getLibs] {
  if { [$lib findSite asap7sc7p5t] != "NULL" } {
    set site [$lib findSite asap7sc7p5t]
  }
}

# OUTLINE
# 80 rows by 592 sites, a 2.16 um margin, 36.288 x 25.92 um: 1.40.
set margin 2160
set row_height 270
set site_width 54
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + 592 * $site_width}]
set core_uy [expr {$margin + 80 * $row_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
$block setDieArea [odb::Rect "" 0 0 $die_ux $die_uy]

# MACROS
# Two columns of two, pins facing across a channel.
set ram_width 4320
set ram_height 8640
set column_y [expr {$core_ly + 8 * $row_height}]
set west_x [expr {$core_lx + 160 * $site_width}]
set east_x [expr {$west_x + $ram_width + 120 * $site_width}]
set macros {}
foreach {name x y orient} [list \
    ram_w0 $west_x $column_y MY \
    ram_w1 $west_x [expr {$column_y + $ram_height}] MY \
    ram_e0 $east_x $column_y R0 \
    ram_e1 $east_x [expr {$column_y + $ram_height}] R0] {
  if { $case == "macro_r180" && $name == "ram_e0" } {
    set orient R180
  }
  if { $case == "column_gap" && $name == "ram_w1" } {
    set y [expr {$y + 2 * $row_height}]
  }
  set inst [odb::dbInst_create $block [master test_ram] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend macros $inst
}

# ROWS
# Rows stop at the halo around each column.
set halo_x [expr {round($::env(CASE_HALO_X) * 1000)}]
set halo_y [expr {round($::env(CASE_HALO_Y) * 1000)}]
set blocked [list \
  [list [expr {$west_x - $halo_x}] [expr {$column_y - $halo_y}] \
    [expr {$west_x + $ram_width + $halo_x}] [expr {$column_y + 2 * $ram_height + $halo_y}]] \
  [list [expr {$east_x - $halo_x}] [expr {$column_y - $halo_y}] \
    [expr {$east_x + $ram_width + $halo_x}] [expr {$column_y + 2 * $ram_height + $halo_y}]]]
set segments {}
for { set row 0 } { $row < 80 } { incr row } {
  set y [expr {$core_ly + $row * $row_height}]
  set x $core_lx
  foreach keep_out $blocked {
    lassign $keep_out lx ly ux uy
    if { $y + $row_height <= $ly || $y >= $uy } {
      continue
    }
    set stop [expr {$site_width * (($lx - $core_lx) / $site_width) + $core_lx}]
    lappend segments [list $x $stop $y]
    set x [expr {$site_width * (($ux - $core_lx + $site_width - 1) / $site_width) + $core_lx}]
  }
  lappend segments [list $x $core_ux $y]
}
set number 0
set free 0
foreach segment $segments {
  lassign $segment lx ux y
  set orient [expr {(($y - $core_ly) / $row_height) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$number $site $lx $y $orient HORIZONTAL \
    [expr {($ux - $lx) / $site_width}] $site_width
  incr number
  incr free [expr {$ux - $lx}]
}

# PORTS
set nets [dict create]
proc net { name } {
  if { ![dict exists $::nets $name] } {
    dict set ::nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::nets $name]
}
proc port { name direction edge layer position } {
  set bterm [odb::dbBTerm_create [net $name] $name]
  $bterm setIoType $direction
  set bpin [odb::dbBPin_create $bterm]
  switch $edge {
    north { set box [list [expr {$position - 12}] [expr {$::die_uy - 48}] [expr {$position + 12}] $::die_uy] }
    south { set box [list [expr {$position - 12}] 0 [expr {$position + 12}] 48] }
    west { set box [list 0 [expr {$position - 12}] 48 [expr {$position + 12}]] }
    east { set box [list [expr {$::die_ux - 48}] [expr {$position - 12}] $::die_ux [expr {$position + 12}]] }
  }
  odb::dbBox_create $bpin [layer $layer] {*}$box
  $bpin setPlacementStatus FIRM
}

set south {core_clk hclk core_rst_n hresetn test_mode scan_en hsel hwrite hready hreadyout hresp irq}
for { set index 0 } { $index < 17 } { incr index } {
  lappend south "scan_in\[$index\]" "scan_out\[$index\]"
}
for { set index 0 } { $index < 4 } { incr index } {
  lappend south "haddr\[$index\]" "hrdata\[$index\]"
}
set position 3000
foreach name $south {
  set direction [expr {[regexp {^(scan_out|hrdata|hreadyout|hresp|irq)} $name] ? "OUTPUT" : "INPUT"}]
  port $name $direction south [expr {$position % 2 ? "M5" : "M7"}] [expr {$position * 4}]
  incr position 1
}

set edges {
  north west {prev_fill_req_valid prev_fill_req_ready prev_fill_rsp_valid prev_fill_rsp_ready
              prev_fill_req_addr[0] prev_fill_rsp_data[0] prev_fill_rsp_data[1]}
  north east {next_fill_req_valid next_fill_req_ready next_fill_rsp_valid next_fill_rsp_ready
              next_fill_req_addr[0] next_fill_rsp_data[0] next_fill_rsp_data[1]}
  west - {vec_valid vec_ready vec_data[0] vec_data[1] vec_data[2]}
  east - {pix_valid pix_ready pix_data[0] pix_data[1] pix_data[2]}
}
foreach {edge half names} $edges {
  set span [expr {$edge in {north south} ? $die_ux / 2 : $die_uy}]
  set start [expr {$half == "east" ? $die_ux / 2 : 0}]
  set step [expr {$span / ([llength $names] + 1)}]
  set index 1
  foreach name $names {
    set layers [expr {$edge in {north south} ? {M5 M7} : {M4 M6}}]
    set layer [lindex $layers [expr {$index % 2}]]
    set direction [expr {[regexp {ready$|req_valid|req_addr|pix_valid|pix_data} $name] \
      && ![regexp {req_ready|pix_ready} $name] ? "OUTPUT" : "INPUT"}]
    set at_edge $edge
    if { $case == "pin_edge" && $name == "vec_valid" } {
      set at_edge east
    }
    if { $case == "pin_layer" && $name == "next_fill_rsp_data\[1\]" } {
      set layer M4
    }
    port $name $direction $at_edge $layer [expr {$start + $index * $step}]
    incr index
  }
}

# SCAN CHAINS
# 16 chains of 50 flops on core_clk, one through a clock gate and one with an
# inverter between two flops, and 52 flops on hclk behind a buffer.
set cells {}
proc cell { type name } {
  set inst [odb::dbInst_create $::block [master $type] $name]
  lappend ::cells $inst
  return $inst
}
proc connect { inst pin net_name } {
  [$inst findITerm $pin] connect [net $net_name]
}

set gate [cell ICGx2_ASAP7_75t_L clock_gate]
connect $gate CLK core_clk
connect $gate ENA scan_en
connect $gate SE test_mode
connect $gate GCLK gated_clk
set buffer [cell BUFx2_ASAP7_75t_L hclk_buffer]
connect $buffer A hclk
connect $buffer Y hclk_buffered

set flop_count 0
for { set chain 0 } { $chain < 17 } { incr chain } {
  set length [expr {$chain == 16 ? 52 : 50}]
  if { $case == "chain_length" && $chain == 5 } {
    set length 40
  }
  set clock [expr {$chain == 16 ? "hclk_buffered" : $chain == 3 ? "gated_clk" : "core_clk"}]
  set previous "scan_in\[$chain\]"
  for { set index 0 } { $index < $length } { incr index } {
    set vt [expr {$flop_count % 10 == 0 ? "SL" : "L"}]
    if { $case == "slvt" && $flop_count % 10 < 3 } {
      set vt SL
    }
    set flop [cell SDFHx1_ASAP7_75t_$vt "chain${chain}_flop$index"]
    incr flop_count
    set flop_clock $clock
    if { $case == "chain_clock" && $chain == 7 && $index == 20 } {
      set flop_clock hclk
    }
    connect $flop CLK $flop_clock
    connect $flop SE scan_en
    if { !($case == "chain_broken" && $chain == 9 && $index == 30) } {
      connect $flop SI $previous
    }
    set previous "chain${chain}_q$index"
    connect $flop QN $previous
    if { $chain == 12 && $index == 10 } {
      set inverter [cell INVx1_ASAP7_75t_L chain12_inverter]
      connect $inverter A $previous
      set previous chain12_inverted
      connect $inverter Y $previous
    }
  }
  set output_gate [cell AND2x2_ASAP7_75t_L "scan_out_gate$chain"]
  connect $output_gate A $previous
  connect $output_gate B test_mode
  connect $output_gate Y "scan_out\[$chain\]"
}
if { $case == "full_scan" } {
  set loose [cell SDFHx1_ASAP7_75t_L loose_flop]
  connect $loose CLK core_clk
}
if { $case == "utilization" } {
  for { set index 0 } { $index < 40 } { incr index } {
    cell SDFHx1_ASAP7_75t_L extra_flop$index
  }
}

# PLACEMENT
# Cells are spread evenly along the row segments laid end to end.
set width 0
foreach inst $cells {
  incr width [[$inst getMaster] getWidth]
}
set ratio [expr {double($free) / $width}]
set segment_index 0
set segment_start 0
set next_x [lindex $segments 0 0]
set placed_width 0
foreach inst $cells {
  set cell_width [[$inst getMaster] getWidth]
  set target [expr {$placed_width * $ratio}]
  while { 1 } {
    lassign [lindex $segments $segment_index] lx ux y
    if { $segment_index == [llength $segments] } {
      error "make_case: cells left unplaced"
    }
    set x [expr {max($next_x, $lx + $site_width * int(($target - $segment_start) / $site_width))}]
    set x [expr {max($next_x, min($x, $ux - $cell_width))}]
    if { $target < $segment_start + ($ux - $lx) && $x + $cell_width <= $ux } {
      break
    }
    set segment_start [expr {$segment_start + ($ux - $lx)}]
    incr segment_index
    set next_x [lindex $segments $segment_index 0]
  }
  $inst setOrient [expr {(($y - $core_ly) / $row_height) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set next_x [expr {$x + $cell_width}]
  incr placed_width $cell_width
}
if { $case == "halo" } {
  [lindex $cells end] setLocation [expr {$west_x + $ram_width + 108}] [expr {$column_y + 3 * $row_height}]
}

# SUPPLY GRID
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  set offset [expr {$type == "POWER" ? 1000 : 3700}]
  set swire [odb::dbSWire_create $net ROUTED]
  set top_layer [expr {$case == "straps" ? "M7" : "M9"}]
  for { set y $offset } { $y < $die_uy } { incr y 5400 } {
    odb::dbSBox_create $swire [layer M8] 0 $y $die_ux [expr {$y + 400}] STRIPE
  }
  for { set x $offset } { $x < $die_ux } { incr x 5400 } {
    odb::dbSBox_create $swire [layer $top_layer] $x 0 [expr {$x + 400}] $die_uy STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [layer $top_layer] $x 0 [expr {$x + 400}] $die_uy
    $bpin setPlacementStatus FIRM
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set y [expr {[$box yMin] + $offset}]
    odb::dbSBox_create $swire [layer M5] [$box xMin] $y [$box xMax] [expr {$y + 120}] STRIPE
  }
}

write_def $::env(CASE_DEF)
