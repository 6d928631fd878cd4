# Lane clock tree: SRAM clocks from the clock pin, then timing repair against the built tree

# SRAM clocks
# The read data leaves each memory 7.7 ns after its clock at the slow corner, so the memories are
# clocked ahead of the registers: a buf_16 beside the clock port feeds a buf_16 beside each
# memory's clock pin. The address and data inputs have the time to spare, and their hold against
# the memories' 0.6 to 0.9 ns hold time then needs few delay cells.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set halo [expr {round($::env(LANE_HALO_UM) * $micron)}]

proc place_inside_core {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_root]
place_inside_core $root_buffer [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_net [odb::dbNet_create $block clknet_sram_root]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect [$clock_port getNet]
[$root_buffer findITerm X] connect $root_net

foreach entry $::sram_clock_pins {
  lassign $entry macro_name old_net
  set macro [$block findInst $macro_name]
  set clock_pin [$macro findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set macro_box [$macro getBBox]

  # Beside the pin, just outside the halo on the memory's pin edge
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - $halo - [$buffer_master getHeight]}]
  } else {
    set y [expr {[$macro_box yMax] + $halo}]
  }

  set stem [string map {. _} [lindex [split $macro_name /] 0]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_${stem}]
  place_inside_core $buffer $x $y
  set net [odb::dbNet_create $block clknet_${stem}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  utl::report "SRAM clocks: $macro_name on [$net getName], after $old_net of the tree builder"
}
global_connect
detailed_placement

source $::env(COMMON_FLOW)/post_cts.tcl
