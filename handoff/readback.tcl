set platform $::env(HANDOFF_PLATFORM)
set out $::env(HANDOFF_OUT)
set corners $::env(HANDOFF_CORNERS)

# VIEWS ALONE
# The abstract and the three timing models are linked under a wrapper that
# instantiates the block, as a top would use them.
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $out frc.lef]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [file join $out frc_$corner.lib]
}

# WRAPPER FROM THE ABSTRACT
set buses [dict create]
set directions [dict create]
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster frc] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend lef_pins $name
  set index -1
  regexp {^(.+)\[([0-9]+)\]$} $name -> name index
  dict set buses $name [expr {max($index, [dict exists $buses $name] ? [dict get $buses $name] : -1)}]
  dict set directions $name [string tolower [$mterm getIoType]]
}
set wrapper [file join $out work frc_wrapper.v]
set channel [open $wrapper w]
puts $channel "module frc_wrapper ([join [dict keys $buses] {, }]);"
dict for {name last} $buses {
  puts $channel "  [dict get $directions $name] [expr {$last >= 0 ? "\[$last:0\] " : ""}]$name;"
}
puts $channel "  frc u_frc ([join [lmap name [dict keys $buses] {format .%s(%s) $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design frc_wrapper

# PINS OF THE ABSTRACT AND THE MODELS
# A model lists each bus beside its bits, and the bus itself is left out.
foreach corner $corners {
  set model_pins {}
  foreach pin [get_lib_pins frc_$corner/frc/*] {
    set name [get_property $pin name]
    if {![dict exists $buses $name] || [dict get $buses $name] < 0} {
      lappend model_pins $name
    }
  }
  if {[lsort $model_pins] ne [lsort $lef_pins]} {
    error "handoff: the $corner model and the abstract disagree on the block's pins"
  }
}
puts "handoff: [llength $lef_pins] signal pins agree between the abstract and the models"

# CLOCK TO OUTPUT BY CORNER
# The fast model must give the earliest output, or it carries the
# slow corner's delays.
create_clock -name core_clk -period 740.74 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock core_clk [get_ports pix_valid]
set arrivals {}
foreach corner $corners {
  sta::redirect_string_begin
  report_checks -corner $corner -path_delay max -to [get_ports pix_valid]
  set report [sta::redirect_string_end]
  if {![regexp {([-0-9.]+)\s+data arrival time} $report -> arrival]} {
    error "handoff: no path to pix_valid at $corner"
  }
  puts "handoff: pix_valid arrives at $arrival ps at $corner"
  lappend arrivals $arrival
}
if {!([lindex $arrivals 2] < [lindex $arrivals 1] && [lindex $arrivals 1] < [lindex $arrivals 0])} {
  error "handoff: arrivals $arrivals do not fall from $corners"
}
