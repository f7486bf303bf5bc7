foreach name {SCAN_NETLIST SCAN_TABLE CHECK_LEFS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "scan-shift: FAIL, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SCAN_NETLIST) $::env(CHECK_LEFS)] {
  if { ![file readable $path] } {
    puts "scan-shift: FAIL, $path is missing"
    exit 1
  }
}

# NETLIST
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design frc
set block [ord::get_db_block]

# CHAINS
source [file join [file dirname [info script]] scan_trace.tcl]
lassign [trace_scan_chains $block] chains on_chain broken
foreach line $broken {
  puts "scan-shift: $line"
}
if { [llength $broken] > 0 } {
  puts "scan-shift: FAIL, [llength $broken] chains cannot be traced"
  exit 1
}

# TABLE FOR THE TESTBENCH
set lengths {}
set inverts {}
foreach chain $chains {
  lassign $chain index flops parity domains
  puts [format "scan-shift: chain %2d  %6d flops  %s  %s" $index $flops [join $domains /] \
    [expr {$parity ? "inverting" : "non-inverting"}]]
  lappend lengths $flops
  lappend inverts "1'b$parity"
}
set handle [open $::env(SCAN_TABLE) w]
puts $handle "localparam int CHAIN_LENGTH \[17\] = '{[join $lengths {, }]};"
puts $handle "localparam bit CHAIN_INVERTS \[17\] = '{[join $inverts {, }]};"
puts $handle "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
close $handle
exit 0
