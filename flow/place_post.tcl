source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN OUTPUT GATES KEPT
# Repair swapped the inputs of a scan output gate and rebuffered test_mode
# through inverter pairs, after which the chain no longer traces from its
# last flop to scan_out. The gates and the test_mode net into them are kept
# as stitched.
set_dont_touch [get_cells scan_out_gate_*]
set_dont_touch [get_nets -of_objects [get_pins scan_out_gate_*/B]]
