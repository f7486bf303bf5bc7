# PIN PLACEMENT
# Each interface is spread evenly over the span of the unit that it feeds,
# on alternate layers, in bus order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_ux [expr {[$die xMax] / double($dbu)}]
set ::die_uy [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_mx [expr {($core_lx + $core_ux) / 2}]
set core_my [expr {($core_ly + $core_uy) / 2}]

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins go on the track nearest their share of the span, on the die edge.
proc spread_pins { names edge layers from to } {
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $position $::die_uy] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $::die_ux $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# NORTH: fill ports, previous frame west of the centre line, next frame east
# The request and handshake pins sit next to the centre line, where the
# miss logic is, and the response data runs out toward the edge.
set prev_names [concat [port_names prev_fill_rsp_data*] \
  [port_names {prev_fill_rsp_valid prev_fill_rsp_ready}] \
  [port_names {prev_fill_req_valid prev_fill_req_ready}] [port_names prev_fill_req_addr*]]
set next_names [concat [port_names {next_fill_req_addr*}] \
  [port_names {next_fill_req_valid next_fill_req_ready}] \
  [port_names {next_fill_rsp_valid next_fill_rsp_ready}] [port_names next_fill_rsp_data*]]
spread_pins $prev_names north {M5 M7} $core_lx $core_mx
spread_pins $next_names north {M5 M7} $core_mx $core_ux

# WEST AND EAST: vectors in, pixels out, over the macro columns' height
set band_ly [expr {$core_ly + 0.15 * ($core_uy - $core_ly)}]
set band_uy [expr {$core_uy - 0.15 * ($core_uy - $core_ly)}]
spread_pins [concat [port_names {vec_valid vec_ready}] [port_names vec_data*]] west {M4 M6} $band_ly $band_uy
spread_pins [concat [port_names {pix_valid pix_ready}] [port_names pix_data*]] east {M4 M6} $band_ly $band_uy

# SOUTH: clock root at the centre, scan and reset west of it, AHB east
place_pin -pin_name core_clk -layer M7 -location [list $core_mx 0] -force_to_die_boundary
set test_names [concat [port_names {scan_in*}] [port_names {scan_out*}] \
  [port_names {test_mode scan_en core_rst_n}]]
spread_pins $test_names south {M5 M7} [expr {$core_lx + 0.2 * ($core_mx - $core_lx)}] [expr {$core_mx - 2}]
set ahb_names [concat [port_names {hclk hresetn}] [port_names {hsel htrans* hwrite hsize* hburst* hprot* hready}] \
  [port_names haddr*] [port_names hwdata*] [port_names hrdata*] [port_names {hreadyout hresp irq}]]
spread_pins $ahb_names south {M5 M7} [expr {$core_mx + 2}] [expr {$core_ux - 0.2 * ($core_ux - $core_mx)}]

# Every port must have a place, or the pin placer would scatter it later.
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_name $port]]
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    error "pins: [get_name $port] was not placed"
  }
}
