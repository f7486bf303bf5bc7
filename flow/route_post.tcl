# ROUTER MARKERS LEFT
# The router can give up on an end-of-line marker on M2 where the pins of
# two abutting cells meet in a full row (run 019). Each cell at such a
# marker moves to the nearest free spot in its row or the next, up to 3 um
# away, its nets lose their wires, and the router runs again inside the
# existing guides.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells named in a marker, and cells on a named net that touch it, smallest
# first.
set marked {}
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  set names {}
  foreach line [split [read $channel] "\n"] {
    foreach {match kind name} [regexp -all -inline {(inst|net):(\S+)} $line] {
      lappend names $kind [string map [list "\\" ""] $name]
    }
    if { [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2] } {
      set reach [expr {round(0.05 * $dbu)}]
      set x_min [expr {round($x1 * $dbu) - $reach}]
      set y_min [expr {round($y1 * $dbu) - $reach}]
      set x_max [expr {round($x2 * $dbu) + $reach}]
      set y_max [expr {round($y2 * $dbu) + $reach}]
      foreach {kind name} $names {
        set found {}
        if { $kind eq "inst" } {
          set found [$block findInst $name]
        } else {
          set net [$block findNet $name]
          if { $net ne "NULL" } {
            foreach iterm [$net getITerms] {
              set box [[$iterm getInst] getBBox]
              if { [$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min } {
                lappend found [$iterm getInst]
              }
            }
          }
        }
        foreach inst $found {
          if { $inst ne "NULL" && [lsearch -exact $marked $inst] < 0 } {
            lappend marked $inst
          }
        }
      }
      set names {}
    }
  }
  close $channel
}
set marked [lsort -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $marked]

proc in_row { block x_min x_max y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x_min && [$box xMax] >= $x_max } {
      return 1
    }
  }
  return 0
}

proc overlaps { boxes x_min x_max } {
  foreach box $boxes {
    lassign $box other_min other_max
    if { $other_min < $x_max && $other_max > $x_min } {
      return 1
    }
  }
  return 0
}

set moved 0
if { [llength $marked] > 0 && [llength $marked] <= 20 } {
  set site_width 54
  foreach inst $marked {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM" } {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set height [expr {[$box yMax] - [$box yMin]}]
    set done 0
    foreach row_shift [list 0 $height [expr {-$height}]] {
      set neighbours {}
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if { $other ne $inst && [$other_box yMin] < [$box yMax] + $row_shift && [$other_box yMax] > [$box yMin] + $row_shift
             && [$other_box xMax] > [$box xMin] - 4 * $dbu && [$other_box xMin] < [$box xMax] + 4 * $dbu } {
          lappend neighbours [list [$other_box xMin] [$other_box xMax]]
        }
      }
      for { set step [expr {$row_shift == 0}] } { $step <= 55 && !$done } { incr step } {
        foreach direction {1 -1} {
          set shift [expr {$direction * $step * $site_width}]
          set x_min [expr {[$box xMin] + $shift}]
          set x_max [expr {[$box xMax] + $shift}]
          if { ![overlaps $neighbours $x_min $x_max] && [in_row $block $x_min $x_max [expr {[$box yMin] + $row_shift}]] } {
            # A row away the cell flips, as the rows do.
            if { $row_shift != 0 } {
              $inst setOrient [dict get {R0 MX MX R0 MY R180 R180 MY} [$inst getOrient]]
            }
            $inst setLocation [expr {$x + $shift}] [expr {$y + $row_shift}]
            set done 1
            break
          }
        }
      }
      if { $done } {
        break
      }
    }
    if { !$done } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr moved
  }
}

if { $moved > 0 } {
  puts "route: [llength $marked] cells in markers, $moved moved, routing again"
  detailed_route -output_drc $drc_report
} elseif { [llength $marked] > 0 } {
  puts "route: [llength $marked] cells in markers, none moved"
}

source [file join [file dirname [info script]] route_repair.tcl]
