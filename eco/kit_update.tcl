#!/usr/bin/env tclsh
# usage: tclsh eco/kit_update.tcl PLATFORM_DIR OUT_DIR

lassign $argv platform_dir out_dir
if {$platform_dir eq "" || $out_dir eq ""} {
  puts stderr "usage: kit_update.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
file mkdir $out_dir

# CAPACITANCE SCALE BY LAYER
set cap_scale [dict create M1 1.10 M2 1.10 M3 1.10 M4 1.10 M5 1.06 M6 1.06 M7 1.06]

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# BANNED CELLS
# Sub-unit drive inverters and buffers in every flavour, and every SLVT cell
# of drive 1.
set banned {}
foreach lef [lsort [glob [file join $platform_dir lef asap7sc7p5t_28_*_1x_*.lef]]] {
  foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_file $lef]] {
    if {[regexp {^(INV|BUF|HB[0-9]*)xp[0-9]+_ASAP7_75t_[A-Z]+$} $name]} {
      lappend banned $name
    } elseif {[regexp {x1_ASAP7_75t_SL$} $name]} {
      lappend banned $name
    }
  }
}
set banned [lsort -unique $banned]
if {[llength $banned] == 0} {
  puts stderr "kit_update: no banned cell found under $platform_dir"
  exit 1
}
write_file [file join $out_dir banned_cells.txt] "[join $banned \n]\n"

# CELL VIEWS WITHOUT BANNED CELLS
# Each cell LEF is written again without the banned macros, so that a
# database that still holds one fails to load against the updated kit.
foreach lef [lsort [glob [file join $platform_dir lef asap7sc7p5t_28_*_1x_*.lef]]] {
  set kept {}
  set skipping 0
  foreach line [split [read_file $lef] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set skipping [expr {[lsearch -exact $banned $name] >= 0}]
    }
    if {!$skipping} {
      lappend kept $line
    }
    if {$skipping && [regexp {^END\s+(\S+)} $line -> name] && [lsearch -exact $banned $name] >= 0} {
      set skipping 0
    }
  }
  write_file [file join $out_dir [file tail $lef]] [join $kept \n]
}

# PLACER LAYER RC
# The average wire values scale by the factor of the layers that carry most
# of their length: M2 to M4 for signals, M5 and up for the clock trunks.
set lines {}
set scaled_layers 0
foreach line [split [read_file [file join $platform_dir setRC.tcl]] \n] {
  if {[regexp {^set_layer_rc -layer (M[0-9]+) (.*)-capacitance (\S+)(.*)$} $line -> layer middle cap rest]} {
    if {[dict exists $cap_scale $layer]} {
      set cap [format %.6E [expr {$cap * [dict get $cap_scale $layer]}]]
      incr scaled_layers
    }
    set line "set_layer_rc -layer $layer ${middle}-capacitance $cap$rest"
  } elseif {[regexp {^set_wire_rc -signal (.*)-capacitance (\S+)(.*)$} $line -> middle cap rest]} {
    set line "set_wire_rc -signal ${middle}-capacitance [format %.6E [expr {$cap * 1.10}]]$rest"
  } elseif {[regexp {^set_wire_rc -clock (.*)-capacitance (\S+)(.*)$} $line -> middle cap rest]} {
    set line "set_wire_rc -clock ${middle}-capacitance [format %.6E [expr {$cap * 1.06}]]$rest"
  }
  lappend lines $line
}
if {$scaled_layers != 7} {
  puts stderr "kit_update: scaled $scaled_layers of 7 routing layers in setRC.tcl"
  exit 1
}
write_file [file join $out_dir setRC.tcl] [join $lines \n]

# EXTRACTION RULES
# Coupling and fringe capacitance (second and third column of each DIST row)
# scale on the tables of M1 to M7. Resistance tables stay as they are.
set lines {}
set factor 1.0
set scaled_rows 0
foreach line [split [read_file [file join $platform_dir rcx_patterns.rules]] \n] {
  if {[regexp {^Metal ([0-9]+) (\S+)} $line -> level kind]} {
    set layer M$level
    if {$kind ne "RESOVER" && [dict exists $cap_scale $layer]} {
      set factor [dict get $cap_scale $layer]
    } else {
      set factor 1.0
    }
  } elseif {$factor != 1.0 && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> dist coupling fringe res]} {
    if {[string is double -strict $coupling] && [string is double -strict $fringe]} {
      set line [format "%s %g %g %s" $dist [expr {$coupling * $factor}] [expr {$fringe * $factor}] $res]
      incr scaled_rows
    }
  }
  lappend lines $line
}
if {$scaled_rows == 0} {
  puts stderr "kit_update: no capacitance row scaled in rcx_patterns.rules"
  exit 1
}
write_file [file join $out_dir rcx_patterns.rules] [join $lines \n]

puts "kit_update: [llength $banned] banned cells, 7 layers and $scaled_rows extraction rows scaled"
