source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN OUTPUT GATES KEPT
# Repair swapped the inputs of a scan output gate, after which the chain no
# longer traces from its last flop to scan_out. The gates, their test_mode
# buffers and the short nets between them are kept as stitched. The test_mode
# net ahead of the buffers is left to repair.
set_dont_touch [get_cells {scan_out_gate_* scan_mode_buffer_*}]
set_dont_touch [get_nets scan_mode_*]
