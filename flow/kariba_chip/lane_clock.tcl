# Lane clock branch and top-tree delay, on the built tree (sourced by post_cts.tcl)
#
# The lane's views give its clk pin a clock tree path of 1.50 ns at the slow corner (0.68 fast):
# the lane's port registers are clocked that long after its pin. The tree builder hung the lane
# pins at about the depth of the top's own registers, so that the lanes' port registers came
# 1.24 to 1.33 ns after the top registers across their pins (routed chip of flow f4bacd8, make
# layout-checks). Here the tree is rebuilt at its root:
#   - two trunk buffers carry the pad's clock from the pad to the centre of the core, where the
#     pad's own wire had left a slew of 1.3 ns at the tree's two roots (placement parasitics);
#   - each lane clk pin gets a buffer of its own on the trunk, beside the pin;
#   - the tree that the builder made (macro sinks and registers) hangs behind a short chain of
#     buffers, which delays every top register by the same amount, so the top's own paths keep
#     their balance.
# Prototype on the built tree of flow c6f102f with placement parasitics, one corner a session:
# the lanes' port registers (pin arrival + the views' clock tree path) against the mean of the
# top's registers went from 0.87..0.99 ns later to 0.08..0.12 ns later at the slow corner, and
# from 0.39..0.45 to 0.06..0.10 ns at the fast corner, with three sg13g2_buf_8 in the chain.
# One stage is about 0.11 ns slow and 0.05 ns fast, so the chain has four.

set lane_clock_stages 4
set lane_clock_delay_cell sg13g2_buf_8
set lane_clock_buffer sg13g2_buf_16

proc lane_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "lane clock: cannot create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc lane_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Drive net_out from a new buffer whose input is on net_in
proc lane_clock_stage {name master x y net_in net_out} {
  set inst [lane_clock_buffer $name $master $x $y]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  return $inst
}

set block [ord::get_db_block]
set pad [$block findInst pad_CLK]
if {$pad eq "NULL"} {
  utl::error FLW 902 "lane clock: no pad_CLK"
}
set pad_net [[$pad findITerm p2c] getNet]
set roots {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
if {[llength $roots] == 0} {
  utl::error FLW 903 "lane clock: the pad's clock net [$pad_net getName] has no loads"
}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] == 0} {
  utl::error FLW 904 "lane clock: no corr_lane instance"
}

# Trunk: the first buffer at the core's edge nearest the pad, the second amid the tree's roots
set core [$block getCoreArea]
lassign [$pad getLocation] pad_x pad_y
set pad_box [$pad getBBox]
set pad_cx [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_cy [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set edge_x [expr {min(max($pad_cx, [$core xMin] + 10000), [$core xMax] - 10000)}]
set edge_y [expr {min(max($pad_cy, [$core yMin] + 10000), [$core yMax] - 10000)}]
set sum_x 0
set sum_y 0
foreach iterm $roots {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $roots]}]
set centre_y [expr {$sum_y / [llength $roots]}]

set trunk_0 [lane_clock_net clknet_trunk_0]
set trunk_1 [lane_clock_net clknet_trunk_1]
foreach iterm $roots {
  $iterm disconnect
}
lane_clock_stage clkbuf_trunk_0 $lane_clock_buffer $edge_x $edge_y $pad_net $trunk_0
lane_clock_stage clkbuf_trunk_1 $lane_clock_buffer $centre_x $centre_y $trunk_0 $trunk_1

# Delay chain ahead of the builder's roots
set net_in $trunk_1
for {set stage 0} {$stage < $lane_clock_stages} {incr stage} {
  set net_out [lane_clock_net clknet_top_delay_$stage]
  lane_clock_stage clkbuf_top_delay_$stage $lane_clock_delay_cell \
    [expr {$centre_x + 8000 * ($stage + 1)}] $centre_y $net_in $net_out
  set net_in $net_out
}
foreach iterm $roots {
  $iterm connect $net_in
}

# One buffer for each lane clk pin, outside the lane beside the pin
foreach lane $lanes {
  set pin [$lane findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 905 "lane clock: [$lane getName] has no connected clk pin"
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    utl::error FLW 906 "lane clock: [$lane getName]/clk has no shape"
  }
  set box [$lane getBBox]
  set gaps [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
    [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
  set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  switch $side {
    left { set bx [expr {[$box xMin] - 30000}]; set by $y }
    right { set bx [expr {[$box xMax] + 15000}]; set by $y }
    bottom { set bx $x; set by [expr {[$box yMin] - 20000}] }
    top { set bx $x; set by [expr {[$box yMax] + 15000}] }
  }
  set index [regsub -all {[^0-9]} [lindex [split [$lane getName] .] 1] ""]
  set net [lane_clock_net clknet_lane_$index]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  lane_clock_stage clkbuf_lane_$index $lane_clock_buffer $bx $by $trunk_1 $net
  utl::report "lane clock: [$lane getName]/clk moved from [$old getName] to clkbuf_lane_$index\
    on the $side side"
}

# Leaf buffers left without a load
set idle {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend idle $inst
  }
}
foreach inst $idle {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    utl::report "lane clock: [$inst getName] drives nothing now, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

global_connect
detailed_placement
check_placement -verbose
utl::report "lane clock: trunk of two buffers, $lane_clock_stages delay stages of\
  $lane_clock_delay_cell, [llength $lanes] lane buffers"
