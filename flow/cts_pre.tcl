# SRAM clock pins off the net before the tree
# The tree builder would hang the SRAMs on a macro tree of their own. Their clock
# pins are disconnected here, and cts_post.tcl joins them to the tree above the
# leaf level, so that the SRAMs are clocked before the flops around them.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
  puts "[$inst getName]/A_CLK taken off the clock net for the tree"
}
