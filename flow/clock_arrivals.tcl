# CLOCK ARRIVALS
# With both corners loaded, the earliest arrival is the fast corner's and the
# latest the slow corner's. Only rising edges are taken.
proc pin_arrival { pin edge } {
  set arrival [get_property $pin arrival_${edge}_rise]
  if { $arrival == "" } {
    return 0.0
  }
  return $arrival
}

proc mean_arrival { pins edge } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $edge]}]
  }
  return [expr {$sum / max([llength $pins], 1)}]
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc register_clock_pins { clock } {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    foreach pin_clock [get_property $pin clocks] {
      if { [get_name $pin_clock] == $clock } {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# A clock gate's clock pin leads the flops it gates by the tree below it, so
# a gate whose enable a port reaches is not counted as a port register.
proc clock_gate { instance } {
  return [string match ICG* [get_property [get_property $instance liberty_cell] name]]
}

# Clock pins of the registers that the data ports of a pattern reach or leave from.
proc port_register_pins { pattern } {
  set registers {}
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  if { [llength $inputs] > 0 } {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      if { [get_property $pin is_port] } {
        continue
      }
      set instance [get_property $pin instance]
      if { [clock_gate $instance] } {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
      if { [llength $clock_pin] > 0 } {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if { [llength $outputs] > 0 } {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if { ![get_property $pin is_port] && [get_property $pin is_register_clock] } {
        dict set registers [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $registers]
}

# Mean flop arrival, SRAM lead and the port registers' distance from the mean,
# at the fast and the slow corner. The port window is the larger of 5% of
# the period and 30 ps.
proc report_clock_arrivals {} {
  set flops [register_clock_pins core_clk]
  set srams [get_pins -quiet -hierarchical */clk]
  set window [expr {max(0.05 * [get_property [get_clocks core_clk] period], 30.0)}]
  foreach {edge corner} {min fast max slow} {
    set mean [mean_arrival $flops $edge]
    set early 1e9
    set late -1e9
    foreach pin $flops {
      set arrival [pin_arrival $pin $edge]
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
    }
    puts [format "clock: %s core_clk flops %d, mean %.1f, from %.1f to %.1f ps" \
      $corner [llength $flops] $mean $early $late]
    if { [llength $srams] > 0 } {
      set leads [lmap pin $srams {expr {$mean - [pin_arrival $pin $edge]}}]
      puts [format "clock: %s SRAM clock pins %d ahead of the flop mean by %.1f to %.1f ps" \
        $corner [llength $srams] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    foreach {name pattern} {north *_fill_* west vec_* east pix_*} {
      set pins [port_register_pins $pattern]
      if { [llength $pins] == 0 } {
        continue
      }
      set offsets [lmap pin $pins {expr {[pin_arrival $pin $edge] - $mean}}]
      set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
      puts [format "clock: %s %s port registers %d, %.1f to %.1f ps from the mean, window %.1f ps: %s" \
        $corner $name [llength $pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
        $window [expr {$worst <= $window ? "inside" : "OUTSIDE"}]]
    }
  }
}
