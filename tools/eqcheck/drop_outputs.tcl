lassign $argv source target top
set ports [lrange $argv 3 end]
if {$target eq "" || $top eq "" || ![llength $ports]} {
  puts stderr "usage: drop_outputs.tcl IN.v OUT.v TOP PORT.."
  exit 2
}

set handle [open $source]
set text [read $handle]
close $handle

# PORT LIST
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> list_range]} {
  puts stderr "drop_outputs: no module $top in $source"
  exit 1
}
set names [lmap name [split [string range $text {*}$list_range] ,] {string trim $name}]
foreach port $ports {
  if {$port ni $names} {
    puts stderr "drop_outputs: $top has no port $port"
    exit 1
  }
}
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
set text [string replace $text {*}$list_range "\n    [join $kept ",\n    "]"]

# DECLARATIONS
foreach port $ports {
  set count [regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text]
  if {$count != 1} {
    puts stderr "drop_outputs: no single output declaration of $port"
    exit 1
  }
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
