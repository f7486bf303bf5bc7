# usage: tclsh eco/base_frame.tcl BASE.def FRAME.def MACRO_MASTER...
# Writes the frame of the base: outline, rows, tracks, pins and the macros,
# without standard cells, supply or signal nets. Sign-off compares the ECO
# with this frame, because the base's own DEF holds banned cells that the
# updated cell views can no longer read.

lassign $argv base_path frame_path
set macro_masters [lrange $argv 2 end]
if {$base_path eq "" || $frame_path eq "" || [llength $macro_masters] == 0} {
  puts stderr "usage: base_frame.tcl BASE.def FRAME.def MACRO_MASTER..."
  exit 2
}
if {![file readable $base_path]} {
  puts stderr "base_frame: no base $base_path"
  exit 2
}

set input [open $base_path r]
set kept {}
set macros {}
set declared -1
set listed 0
set section ""
set entry ""
while {[gets $input line] >= 0} {
  set trimmed [string trim $line]
  if {$section eq ""} {
    if {[regexp {^COMPONENTS\s+([0-9]+)\s*;} $trimmed -> declared]} {
      set section COMPONENTS
    } elseif {[regexp {^(NETS|SPECIALNETS|BLOCKAGES)\s+[0-9]+\s*;} $trimmed -> name]} {
      set section $name
    } else {
      lappend kept $line
    }
    continue
  }
  if {$trimmed eq "END $section"} {
    if {$section eq "COMPONENTS"} {
      lappend kept "COMPONENTS [llength $macros] ;" {*}$macros "END COMPONENTS"
    }
    set section ""
    continue
  }
  if {$section ne "COMPONENTS"} {
    continue
  }

  # A component may run over several lines up to its semicolon.
  append entry " $trimmed"
  if {![regexp {;\s*$} $trimmed]} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $entry -> instance master]} {
    puts stderr "base_frame: unparsed component in $base_path:$entry"
    exit 2
  }
  incr listed
  if {[lsearch -exact $macro_masters $master] >= 0} {
    lappend macros "    [string trim $entry]"
  }
  set entry ""
}
close $input

if {$listed != $declared} {
  puts stderr "base_frame: $base_path declares $declared components and lists $listed"
  exit 2
}
if {[llength $macros] == 0} {
  puts stderr "base_frame: no macro of [join $macro_masters {, }] in $base_path"
  exit 2
}
set output [open $frame_path w]
puts $output [join $kept \n]
close $output
puts "base_frame: [llength $macros] macros and the pins of $base_path in $frame_path"
