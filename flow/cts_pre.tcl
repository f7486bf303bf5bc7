# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own with a far
# earlier arrival than the flops. Their clock pins are taken off here and
# hung on the register tree once it is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [dict size $::sram_clock_nets] SRAM clock pins taken off the tree"
