# SRAM clock before the tree

# Take the SRAM's clock pin off its net, so that the tree builder puts the
# SRAM on no macro tree of its own. clock_tree.tcl hangs it on the register
# tree once that is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect
  puts "clock_prepare: [$inst getName]/clk off [$net getName]"
}

# Setup margin of the repair behind the tree, which clock_tree.tcl runs
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
