# SCAN CHAIN TRACE
# scan_in[k] is followed through buffers, inverters and the test_mode AND to
# the SI pin of the next scan flop, from its QN on to the next, and so on to
# scan_out[k]. Other loads on those nets are functional and are left alone.
# Every scan flop inverts, because the kit's scan flops have only QN.
proc scan_inverting { master } {
  return [regexp {^(INV|NAND|CKINV)} $master]
}
proc scan_passing { master } {
  return [regexp {^(INV|BUF|HB|CKINV|AND2|NAND2)} $master]
}

proc next_in_chain { net test_mode_nets } {
  set found {}
  set nets [list [list $net 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index] } {
        lappend found [list port $index $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^SDF} $master] } {
        if { $pin == "SI" } {
          lappend found [list flop $inst $inversions]
        }
        continue
      }
      if { ![scan_passing $master] } {
        continue
      }

      # A two-input gate passes only with test_mode on its other input.
      set output NULL
      set gated [regexp {^N?AND2} $master]
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] } {
          set output [$other getNet]
        } elseif { $gated && [$other isInputSignal] && $other != $iterm \
                   && ![dict exists $test_mode_nets [$other getNet]] } {
          set output NULL
          break
        }
      }
      if { $output != "NULL" && $output != "" } {
        lappend nets [list $output [expr {$inversions + [scan_inverting $master]}]]
      }
    }
  }
  return $found
}

# CLOCK DOMAIN
# A flop's clock net is followed back through buffers, inverters and clock
# gates to a clock port.
set ::scan_domain_of_net [dict create]
proc clock_domain { net } {
  set path {}
  while { 1 } {
    if { [dict exists $::scan_domain_of_net [$net getName]] } {
      set domain [dict get $::scan_domain_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    set ports {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend ports [$bterm getName]
      }
    }
    if { [llength $ports] > 0 } {
      set domain [lindex $ports 0]
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || $driver == "" } {
      set domain undriven
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input NULL
    if { [regexp {^ICG} $master] } {
      set input [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set input [$iterm getNet]
        }
      }
    }
    if { $input == "NULL" || $input == "" } {
      set domain "from $master"
      break
    }
    set net $input
  }
  foreach name $path {
    dict set ::scan_domain_of_net $name $domain
  }
  return $domain
}

# CHAINS
# Returns the chains ({index flops parity domains} each), the flops on them
# by name, and a line for each chain that does not run from scan_in[k] to
# scan_out[k].
proc trace_scan_chains { block } {
  set on_chain [dict create]
  set chains {}
  set broken {}

  # test_mode and the buffers and inverter pairs that repeat it
  set test_mode [$block findBTerm test_mode]
  set test_mode_nets [dict create]
  set seen [dict create]
  if { $test_mode == "NULL" || [$test_mode getNet] == "NULL" } {
    lappend broken "test_mode is missing or unconnected"
  } else {
    set nets [list [list [$test_mode getNet] 0]]
    while { [llength $nets] > 0 } {
      lassign [lindex $nets 0] net inverted
      set nets [lrange $nets 1 end]
      if { [dict exists $seen "$net $inverted"] } {
        continue
      }
      dict set seen "$net $inverted" 1
      if { !$inverted } {
        dict set test_mode_nets $net 1
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
          }
        }
      }
    }
  }
  for { set index 0 } { $index < 17 } { incr index } {
    set port [$block findBTerm "scan_in\[$index\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend broken "chain $index: scan_in\[$index\] is missing or unconnected"
      lappend chains [list $index 0 0 {}]
      continue
    }
    set net [$port getNet]
    set flops 0
    set inversions 0
    set domains {}
    set end ""
    while { 1 } {
      set found [next_in_chain $net $test_mode_nets]
      if { [llength $found] != 1 } {
        set end "[llength $found] successors after $flops flops"
        break
      }
      lassign [lindex $found 0] kind what steps
      incr inversions $steps
      if { $kind == "port" } {
        set end [expr {$what == $index ? "" : "ends at scan_out\[$what\]"}]
        break
      }
      if { [dict exists $on_chain [$what getName]] } {
        set end "loops at [$what getName]"
        break
      }
      dict set on_chain [$what getName] $index
      incr flops
      incr inversions
      lappend domains [clock_domain [[$what findITerm CLK] getNet]]
      set net [[$what findITerm QN] getNet]
      if { $net == "NULL" || $net == "" } {
        set end "[$what getName] has no QN net"
        break
      }
    }
    if { $end != "" } {
      lappend broken "chain $index: $end"
    }
    lappend chains [list $index $flops [expr {$inversions % 2}] [lsort -unique $domains]]
  }
  return [list $chains $on_chain $broken]
}
