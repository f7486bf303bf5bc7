# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own with a far
# earlier arrival than the flops. Their clock pins are taken off here and
# hung on the register tree once it is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [dict size $::sram_clock_nets] SRAM clock pins taken off the tree"

# PORT GATING SYNCHRONIZERS BESIDE THEIR PORTS
# Their only data loads are the gates at the ports, but their reset pins, and
# the test_mode bypass behind them, pull them towards the south edge, and the
# gated outputs then miss their budgets. Each synchronizer, with the cells
# that its output drives, is moved to the mean of its ports, 4 um inside the
# core, before the tree is built.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {4 * $dbu}]

proc inside_core { x y } {
  upvar core core inset inset
  return [list [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
    [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]]
}

proc port_centre { block port } {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gating {
  u_prev_fill_reset {prev_fill_rsp_ready prev_fill_req_valid}
  u_next_fill_reset {next_fill_rsp_ready next_fill_req_valid}
  u_port_reset {pix_valid}
  u_vec_close {vec_ready}
}
foreach {prefix ports} $gating {
  set x_sum 0
  set y_sum 0
  foreach port $ports {
    lassign [port_centre $block $port] x y
    incr x_sum $x
    incr y_sum $y
  }
  lassign [inside_core [expr {$x_sum / [llength $ports]}] [expr {$y_sum / [llength $ports]}]] x y
  # The tie cells that placement names after a synchronizer flop can drive
  # the set pins of other synchronizers' flops as well, so they stay put and
  # only flops are followed to their loads.
  set moving {}
  foreach inst [$block getInsts] {
    if { [string match "$prefix.*" [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend moving $inst
    }
  }
  if { [llength $moving] == 0 } {
    error "cts: no flop of $prefix to place"
  }
  # The synchronizer's output gates, but not the core's reset tree behind the
  # vector port's gate.
  if { $prefix ne "u_vec_close" } {
    foreach inst [lmap inst $moving { expr {[string match "$prefix.stage2*" [$inst getName]] ? $inst : [continue]} }] {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if { [$load isInputSignal] } {
            lappend moving [$load getInst]
          }
        }
      }
    }
  }
  foreach inst [lsort -unique $moving] {
    $inst setLocation $x $y
  }
  puts "cts: [llength [lsort -unique $moving]] cells of $prefix moved to [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

# INPUT REGISTERS AT THEIR PINS
# A core input bit that reaches a single flop, through its port buffer at
# most, is registered at the edge as planned: the flop is moved beside its
# pin, so that the wire lies in the register-to-register path, which has the
# whole period, and not in the input budget.
set edge_flops 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || ![regexp {^(prev_fill_|next_fill_|vec_)} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set flop ""
  for { set depth 0 } { $depth < 3 && $net ne "NULL" } { incr depth } {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDF} $master] } {
      set flop $inst
      break
    }
    if { ![regexp {^BUF} $master] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  if { $flop ne "" } {
    $flop setLocation {*}[inside_core {*}[port_centre $block [$bterm getName]]]
    incr edge_flops
  }
}
puts "cts: $edge_flops input registers moved beside their pins"
detailed_placement

# PORT BUFFERS KEPT
# Setup repair took out the buffer of pix_ready in run 024, and sign-off wants
# one on every port.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { [regexp {^BUF} [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "cts: $kept port buffers kept from repair"
