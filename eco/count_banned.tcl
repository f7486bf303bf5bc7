# usage: tclsh eco/count_banned.tcl BANNED_LIST DESIGN.def
#        ECO_BANNED=LIST ECO_DESIGN=DESIGN.odb <layout tool> -exit eco/count_banned.tcl
# Prints the banned instance count and fails unless it is 0.

proc read_banned {path} {
  if {![file readable $path]} {
    error "no banned cell list $path"
  }
  set channel [open $path r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $names] == 0} {
    error "banned cell list $path is empty"
  }
  set banned [dict create]
  foreach name $names {
    dict set banned [string trim $name] 1
  }
  return $banned
}

# Returns a dict of banned master to instance count, from the COMPONENTS
# section of a DEF. The section's own count has to match, so that a cut or
# garbled file fails rather than counting short.
proc count_banned_def {banned path} {
  if {![file readable $path]} {
    error "no design $path"
  }
  set channel [open $path r]
  set declared -1
  set seen 0
  set counts [dict create]
  set state before
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    switch $state {
      before {
        if {[regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
          set state inside
        }
      }
      inside {
        if {[regexp {^END\s+COMPONENTS} $line]} {
          set state after
          break
        }
        if {[string index $line 0] ne "-"} {
          continue
        }
        if {![regexp {^-\s+(\S+)\s+(\S+)} $line -> instance master]} {
          close $channel
          error "unparsed component line in $path: $line"
        }
        incr seen
        if {[dict exists $banned $master]} {
          dict incr counts $master
        }
      }
    }
  }
  close $channel
  if {$state ne "after"} {
    error "$path has no complete COMPONENTS section"
  }
  if {$seen != $declared} {
    error "$path declares $declared components and lists $seen"
  }
  return $counts
}

# Same count on the design loaded in the layout tool.
proc count_banned_block {banned block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

proc report_banned {counts label} {
  set total 0
  foreach master [lsort [dict keys $counts]] {
    puts [format "  %-28s %d" $master [dict get $counts $master]]
    incr total [dict get $counts $master]
  }
  puts "banned instances in $label: $total"
  return $total
}

# COMMAND LINE
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]] || [info exists ::env(ECO_DESIGN)]} {
  if {[info exists ::env(ECO_DESIGN)]} {
    set banned_path [expr {[info exists ::env(ECO_BANNED)] ? $::env(ECO_BANNED) : ""}]
    set design_path $::env(ECO_DESIGN)
  } else {
    lassign $::argv banned_path design_path
  }
  if {$banned_path eq "" || $design_path eq ""} {
    puts stderr "count_banned: give a banned cell list and a design"
    exit 2
  }
  if {[catch {
    set banned [read_banned $banned_path]
    if {[string match *.def $design_path]} {
      set counts [count_banned_def $banned $design_path]
    } elseif {[string match *.odb $design_path] && [llength [info commands read_db]]} {
      if {![file readable $design_path]} {
        error "no design $design_path"
      }
      read_db $design_path
      set counts [count_banned_block $banned [ord::get_db_block]]
    } else {
      error "$design_path is neither a DEF nor a database that this tool reads"
    }
    set total [report_banned $counts $design_path]
  } message]} {
    puts stderr "count_banned: $message"
    exit 2
  }
  exit [expr {$total == 0 ? 0 : 1}]
}
