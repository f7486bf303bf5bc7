set platform $::env(HANDOFF_PLATFORM)
set out $::env(HANDOFF_OUT)
set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# LIBRARIES OF ONE CORNER
# A session loads one corner only, so that the fast timing model cannot
# take the slow corner's clock-to-output.
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [file join $platform lib NLDM asap7sc7p5t_$name]
  }
}
# The SRAM has a typical view only. The constraints derate it.
read_liberty [file join $platform lib NLDM fakeram_256x64.lib]

read_db $::env(HANDOFF_DB)

# ABSTRACT AND NETLIST
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers [file join $out frc.lef]
  # Cells without a timing view (taps, fillers and decaps) are left out, as
  # in the netlist that equivalence proves.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $out frc.v]
}

# PARASITICS AND TIMING MODEL
# The constraints are read after the parasitics, because the port budgets
# count from the mean clock arrival that the extracted tree gives.
if {$step eq "corner"} {
  set spef [file join $out frc_$corner.spef]
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES) {*}$::env(HANDOFF_EXTRACT_ARGS)
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_timing_model -library_name frc_$corner [file join $out frc_$corner.lib]
}

# CONSTRAINTS BY MODE
if {$step eq "sdc"} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc [file join $out frc_$::env(HANDOFF_MODE).sdc]
}

