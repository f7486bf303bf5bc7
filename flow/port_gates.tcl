# OUTPUT GATES AT THEIR PINS
# An output that leaves the block through logic after its last register,
# such as a fill port's ready or valid, which the synchronized core reset
# gates, has a budget of 35 to 60% of the period from that register. The
# placer puts the last gate between its inputs: on run 029 the gate of
# next_fill_rsp_ready stood with its port buffer 60 um south of the pin,
# between the reset synchronizer beside the pin and a cache register 75 um
# away, and the path ran 127 um of wire over 6 um from synchronizer to pin,
# 9.5 ps short at SS after routing. Every input of such a gate has to reach
# the pin in any case, so the gate and its buffers are moved beside the pin:
# no path from an input to the port grows beyond its own distance, and the
# wire back to the synchronizer goes. Only the outputs of the core clock's
# interfaces (vector, fill and pixel ports) are taken; the bus and scan
# outputs have a period or more. Only gates and buffers that drive nothing
# else are moved, and only where the gate stands more than 10 um from its
# pin. The closing step calls port_gates_move on the routed database, which
# keeps the placement that the rest of the flow was timed on (moved at the
# placement instead, in a scratch layout, the same netlist routed 46 ps short
# on other paths); it legalizes the moved cells and routes their nets.
proc port_gates_single_load { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]] == 1}]
}

proc port_gates_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc port_gates_move { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port_gates_reach 10.0
  set port_gates_list {}
  set port_gates_moved 0
  set port_gates_cells 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || ![regexp {^(vec_|prev_fill_|next_fill_|pix_)} [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    # The chain from the pin back to the first cell that is not a buffer or an
    # inverter, each driving only the next.
    set chain {}
    set gate "NULL"
    while { [port_gates_single_load $net] } {
      set driver [port_gates_driver $net]
      if { $driver eq "NULL" || [$driver isFixed] } {
        break
      }
      set master [$driver getMaster]
      if { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
        lappend chain $driver
        set input ""
        foreach iterm [$driver getITerms] {
          if { [$iterm isInputSignal] } {
            set input [$iterm getNet]
          }
        }
        if { $input eq "" || $input eq "NULL" } {
          break
        }
        set net $input
        continue
      }
      if { ![$master isSequential] && [$master getType] eq "CORE" } {
        set gate $driver
      }
      break
    }
    if { $gate eq "NULL" } {
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]
    if { $distance <= $port_gates_reach } {
      continue
    }
    # Pin side: cells go inward from the pin, one after another, the first
    # buffer nearest the pin and the gate furthest.
    set step [expr {round(1.0 * $dbu)}]
    set dx 0
    set dy 0
    if { $pin_y >= [$core yMax] } {
      set dy -1
    } elseif { $pin_y <= [$core yMin] } {
      set dy 1
    } elseif { $pin_x <= [$core xMin] } {
      set dx 1
    } else {
      set dx -1
    }
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2 * $step)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $step)}]
    set index 1
    foreach inst [concat $chain [list $gate]] {
      $inst setLocation [expr {$x + $dx * $index * $step}] [expr {$y + $dy * $index * $step}]
      $inst setPlacementStatus PLACED
      incr index
      incr port_gates_cells
      lappend port_gates_list $inst
    }
    puts [format "port gates: %s: %s and %d buffers moved %.1f um to the pin" \
      [$bterm getName] [[$gate getMaster] getName] [llength $chain] $distance]
    incr port_gates_moved
  }
  puts "port gates: $port_gates_moved outputs, $port_gates_cells cells moved"
  return $port_gates_list
}
