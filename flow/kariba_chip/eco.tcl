# ECO on the routed chip, in two sessions: ECO_MODE=func repairs clock fanout, slew and
# capacitance with the functional constraints; ECO_MODE=scan then repairs hold with the scan
# constraints alone, on the first session's database and its fresh extraction.
# The first routed chip met setup and hold at every corner but broke three electrical limits that
# sign-off reads from Liberty:
# * five clock-tree roots drive 16 leaf buffers each (the gated trees of the stations, 64
#   registers each), where the kit allows 8;
# * the TEST_MODE pad's output reaches 1.28 ns of transition at the slow corner, against 1.2, once
#   global routing's antenna repair had put 28 diodes on that net;
# * three sample-counter flops drive over 300 fF.
# After a repair of those alone, one scan link (a flop's output straight into the next flop's scan
# input, from the SPI bridge into the front end) missed hold in scan shift by 0.012 to 0.063 ns.
# Its clocks meet only in scan shift, where the test clock mux puts the front end on CLK; with the
# functional constraints it runs from CLK to SCLK, whose hold is cut. OpenSTA cannot unload
# constraints, and a session that read both sets (scan after func, or func after scan) left the
# link unrepaired and broke the electrical limits again, hence the second session.
# Each session fills the rows' empty sites with decoupling cells, which also bring the chip's
# Activ and GatPoly to the kit's density (filler cells hold neither).
# Only the new and resized cells move, and only the nets that they touch, or that the new cells'
# shapes disturb, are routed again.

set mode $::env(ECO_MODE)
set twins 0
set twin_nets {}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of both corners, read from files: extract_parasitics in this session would leave the
# wires in a form that the detailed router refuses (DRT-1010).
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

if {$mode eq "scan"} {
  read_sdc $::env(CHIP_SCAN_SDC)
  repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
} else {
  read_sdc $::env(CHIP_SDC)
  utl::report "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations on the routed chip"

  # Clock fanout
  # A clock buffer that drives more than eight pins gets a twin on the same input net, and the
  # loads are shared between the two by location, so the tree keeps its depth and its latency.
  # Antenna diodes are not loads.
  set max_fanout 8
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $max_fanout} {
      continue
    }
    # Loads along the longer side of their box, the far half to the twin
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set by_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach load $loads x $xs y $ys {
      lappend keyed [list [expr {$by_x ? $x : $y}] $load]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set moved [lrange $keyed $half end]

    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach item $moved {
      set load [lindex $item 1]
      $load disconnect
      $load connect $twin_net
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    # Half-way between the buffer and its share of the loads, so both nets stay short
    lassign [$inst getLocation] x0 y0
    set count [llength $moved]
    $twin setLocation [expr {($x0 + $sum_x / $count) / 2}] [expr {($y0 + $sum_y / $count) / 2}]
    $twin setPlacementStatus PLACED
    lappend twin_nets $net $twin_net [[$inst findITerm A] getNet]
    utl::report "ECO: [$inst getName] drove [llength $loads] pins, $count of them now on a twin"
    incr twins
  }
  global_connect

  # Slew and capacitance
  # Nets that the repair creates carry no parasitics until they are routed (EST-0027), and antenna
  # repair may add diodes to them, so it aims 30% inside the limits, and a fresh extraction checks
  # the result at the end.
  repair_design -slew_margin 30 -cap_margin 30 -match_cell_footprint -verbose
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Only the new and resized cells may move
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the touched nets again
set nets $twin_nets
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: $twins clock buffer twins, [llength $changed] cells added or resized,\
  [llength $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas on the new wires
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}

# Decoupling cells in every gap of four sites or more, once the diodes have their sites, and a
# further pass of the router over the shapes that they disturb (placed as filler after routing
# with nothing to follow, they broke rule M1.b beside some cells)
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4}
global_connect
set decaps 0
foreach inst [$block getInsts] {
  incr decaps [string match DECAP_* [$inst getName]]
}
utl::report "ECO: $decaps decoupling cells"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_ODB).partial
file rename -force $::env(ECO_ODB).partial $::env(ECO_ODB)

# Check on a fresh extraction, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
set spef [file rootname $::env(ECO_ODB)]_check.spef
write_spef $spef
read_spef $spef
file delete $spef
utl::report "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
  capacitance violations after repair, output pads at the board's load included"
