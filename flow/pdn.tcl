# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M9 above all signal layers,
# and one via stack from each M2 rail to each M9 strap that crosses it. The
# stacks are four cuts wide. With two, a stack had about the resistance of
# the rail it feeds.
# M8 cannot run over the rows: a horizontal strap would cut the stacks of
# the rails of the other net under it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_pitch $::env(SUPPLY_STRAP_PITCH)
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing [expr {$strap_pitch / 2 - 0.8}] \
  -pitch $strap_pitch -offset $::env(SUPPLY_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch 0.098

# SRAM GRID
# The M4 supply pins of each macro join M5 stripes over the macro, these
# reach M8 straps over the macro by a stack, and the M8 straps join every
# M9 strap that crosses the macro. M5 at a 4.18 um pitch gives two stripes
# of each net over a 16.72 um macro, and M8 at 10.5 um four over its 42 um.
# No halo: with one, the core stacks beside a macro were dropped, and the
# channel rows were fed from one end only.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.97 -pitch 4.18 -offset 1.5
add_pdn_stripe -grid sram -layer M8 -width 0.8 -spacing 4.45 -pitch 10.5 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
# Four rows of cuts keep the stack's M6 patch 0.44 um tall. The 0.8 um
# strap would give it 0.74 um, over the 0.64 um that M6 allows across its
# direction.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.098 -max_rows 4
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

