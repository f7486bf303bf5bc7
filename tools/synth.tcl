set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# DESIGN LIST
set handle [open design.json]
set design [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> include_list
set sources [regexp -all -inline {[^",\s]+} $file_list]
set includes [regexp -all -inline {[^",\s]+} $include_list]

# LIBRARIES
# SS corner. LVT comes first and sets the units, RVT and SLVT follow, and the
# SRAM view (in ns) comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# BARRED CELLS
# Flops without a scan twin: the layout swaps every DFFHQN for an SDFH, and
# scan flops themselves are only placed by that swap.
set no_scan_twin {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDFH* SDFL*}
# The coming kit update bans sub-unit inverters and buffers and every SLVT cell
# of drive 1. Barring them now keeps the ECO free of swaps.
set kit_update {INVxp* HB*xp67_* *x1_ASAP7_75t_SL}
# Clock gates other than the one that the RTL wrapper instantiates.
set other_gates {ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_* ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL}
set_dont_use [concat $no_scan_twin $kit_update $other_gates]

# RTL
# Sources given after the script name are read after the design list, as
# stand-ins for units in a trial build.
read_rtl -top $top {*}[lmap dir $includes {list -include $dir}] {*}$sources {*}$argv

# REGISTERS
# Keep every register of the RTL under its name and polarity so that the
# equivalence and sign-off checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# The tile caches' lookup loads its held cell, and the cell it pushes into
# the queue, on enables that come from the tag compare late in the cycle. A
# gate on them sits about 100 ps early in the tree and needs 43 ps of setup,
# so these registers keep a multiplexer.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -except {u_gather.*.u_tags.held* u_gather.*.u_tags.queue_*}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/frc_func.sdc

# Port budgets count from the mean clock arrival at the registers, not from
# the clock port, so the estimate takes the clocks as ideal.
set_clock_latency 0 [all_clocks]

# BUILD
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/frc.synth.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_check_types > $out_dir/electrical.txt
report_memories > $out_dir/memories.txt
