source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN OUTPUT GATES KEPT
# Repair swapped the inputs of a scan output gate, after which the chain no
# longer traces from its last flop to scan_out. The gates are kept as
# stitched. The test_mode nets into them are left to repair, since the chain
# trace follows buffers and inverter pairs on test_mode.
set_dont_touch [get_cells scan_out_gate_*]
