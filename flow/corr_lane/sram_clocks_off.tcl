# SRAM clock pins off the clock net during tree synthesis
# Left on the net, the tree builder gives both memories a macro tree of their own and balances it
# to the registers with eight delay buffers, which clocks them 0.1 to 0.3 ns after their read
# registers. clock_tree.tcl feeds them from the root instead.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 920 "SRAM clocks: [$inst getName] has no connected A_CLK"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::report "SRAM clocks: [llength $::sram_clock_pins] clock pins taken off the tree"
