# ECO on the routed chip, in sessions, each on the last one's database and its fresh
# extraction:
#   ECO_MODE=decap   the rows' empty sites take decoupling cells, and the router runs over them;
#   ECO_MODE=func    clock fanout, slew and capacitance, with the functional constraints
#                    (func_again: the same on the first pass's routed wires);
#   ECO_MODE=ports   the port-register groups' clock chains against the lanes (port_trim.tcl;
#                    ports_again: the same on the first pass's routed wires);
#   ECO_MODE=timing  functional setup and hold (timing_again: a second pass, with buffering);
#   ECO_MODE=scan    scan-shift hold, with the scan constraints alone (scan_again: the same on
#                    the first pass's routed wires);
#   ECO_MODE=slew    a buffer half-way along each long net's far branch that comes near the slew
#                    limit (slew_branches.tcl).
# The first routed chip met setup and hold at every corner but broke electrical limits that
# sign-off reads from Liberty: five clock-tree roots drove 16 leaf buffers each (the stations'
# gated trees), where the kit allows 8; the TEST_MODE pad's output reached 1.28 ns of transition
# at the slow corner, against 1.2, once antenna repair had put diodes on that net; three outputs
# drove over 300 fF.
# Decoupling cells bring the chip's Activ and GatPoly to the kit's density, which filler cells
# cannot (they hold neither, and the fill rules keep fill 1 um from the rows' NWell). Their Metal1
# adds to the capacitance of every wire above them: on one trial the repair before them left 56
# slew and 12 capacitance misses after them (wire3086 at 563 fF), so they come first.
# After a repair of the electrical limits, one scan link (a flop's output straight into the next
# flop's scan input, from the SPI bridge into the front end) missed hold in scan shift by 0.012 to
# 0.063 ns. Its clocks meet only in scan shift, where the test clock mux puts the front end on
# CLK; with the functional constraints it runs from CLK to SCLK, whose hold is cut. OpenSTA cannot
# unload constraints, and a session that read both sets left the link unrepaired, hence a
# session of its own.
# Only the new and resized cells move (each session takes the decoupling cells out first and puts
# them back at the end), and only the nets that they touch, or that the new cells' shapes
# disturb, are routed again.

# Drivers left over their capacitance limit
# repair_design passed over one buffer at 314 fF against 300 (fanout2024, 500 um of wire into
# the LMS engine) on the chip of the lane clock branch, so each such driver goes one size up.
# A driver that is already the largest of its family gets a buffer for its far loads instead:
# the host's channel-enable flops (sg13g2_sdfrbpq_2) drove up to 650 fF against 600 into the
# stations and arbiters of two lanes, and sign-off failed them.
proc buffer_far_loads {pin_name} {
  set driver [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$driver getNet]
  lassign [$driver getAvgXY] - x0 y0
  set far {}
  set near {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend [expr {$distance > 100000 ? "far" : "near"}] [list $distance $iterm]
  }
  if {[llength $far] == 0} {
    set all [lsort -integer -index 0 $near]
    set far [lrange $all [expr {[llength $all] / 2}] end]
  }
  set loads [lmap item $far {sta_pin_of [lindex $item 1]}]
  set name $::env(ECO_NAME_PREFIX)capbuf_${::mode}_[incr ::cap_buffers]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin_name]] \
    -load_pins $loads -location [list [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]] \
    -buffer_name $name -net_name ${name}_net
  utl::report "ECO: $name ahead of [llength $loads] far loads of $pin_name"
}

proc sta_pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set ::cap_buffers 0
set ::scan_holds 0
proc upsize_over_capacitance {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set violators [sta::redirect_string_end]
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]
        || [string match pad_* $pin_name]} {
      continue
    }
    set cell [get_cells -of_objects [get_pins $pin_name]]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
      continue
    }
    set stronger ""
    foreach candidate [lsort -integer [lmap lib_cell [get_lib_cells ${family}_*] {
        regsub {.*_} [get_name $lib_cell] ""}]] {
      if {[string is integer -strict $candidate] && $candidate > $size} {
        set stronger ${family}_$candidate
        break
      }
    }
    if {$stronger ne ""} {
      replace_cell [get_full_name $cell] $stronger
      utl::report "ECO: [get_full_name $cell] from $master to $stronger for $pin_name"
    } else {
      buffer_far_loads $pin_name
    }
  }
}

# Drivers over the slew limit on the extracted wires
# The plain global route of the functional ECO does not see the wires already in place, so the
# detailed router takes some new nets far round the crowded rows (691 um of wire for 263 um of pin
# span on the release 1.1 edit), and repair_design, which estimates each net from its pins, passes
# over them. Each such driver goes one size up, or, for a miss of over a nanosecond or a driver at
# its largest size, gets a buffer for its far loads.
proc repair_slew_on_wires {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set worst {}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name slack]
        || [string match pad_* $pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_name [get_full_name $driver]
    if {[string match pad_* $driver_name]} {
      continue
    }
    if {![dict exists $worst $driver_name] || $slack < [dict get $worst $driver_name]} {
      dict set worst $driver_name $slack
    }
  }
  foreach pin_name [dict keys $worst] {
    set slack [dict get $worst $pin_name]
    set cell [get_cells -of_objects [get_pins $pin_name]]
    set master [get_property $cell ref_name]
    set stronger ""
    if {$slack > -1.0 && [regexp {^(.*)_([0-9]+)$} $master -> family size]} {
      foreach candidate [lsort -integer [lmap lib_cell [get_lib_cells ${family}_*] {
          regsub {.*_} [get_name $lib_cell] ""}]] {
        if {[string is integer -strict $candidate] && $candidate > $size} {
          set stronger ${family}_$candidate
          break
        }
      }
    }
    if {$stronger ne ""} {
      replace_cell [get_full_name $cell] $stronger
      utl::report "ECO: [get_full_name $cell] from $master to $stronger for a slew of $slack ns"
    } else {
      buffer_far_loads $pin_name
    }
  }
  utl::report "ECO: [dict size $worst] drivers over the slew limit on the extracted wires"
}

# Detailed routing, again after a broken net
# On the release 1.1 edit the detailed router of the timing session stopped on two of the edit's
# nets whose pin stubs it had left apart from the rest (DRT-0206, checkConnectivity). In the
# functional ECO such nets, named in the router's messages in this session's log, lose their wires
# and are routed again, up to two times.
proc route_detailed {} {
  set report $::env(REPORTS_DIR)/6_eco_drc.rpt
  if {!$::plain_route} {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    return
  }
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {$attempt == 2 || ![string match *DRT-0206* $message]} {
      error $message
    }
    flush stdout
    set stream [open $::env(ECO_LOG)]
    set log [read $stream]
    close $stream
    set broken {}
    foreach {- name} [regexp -all -inline -line {checkConnectivity break, net (\S+)} $log] {
      lappend broken $name
    }
    set count 0
    foreach name [lsort -unique $broken] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    if {$count == 0} {
      error $message
    }
    utl::report "ECO: $count nets broken by the detailed router routed again"
    global_route -congestion_iterations 30 -allow_congestion -verbose
  }
}

# Pins of every signal net, to find the nets whose pins a repair changed
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

# Guides marked congested
# After the plain global route, repair_antennas routes its nets again incrementally and marks the
# guides in congested GCells, and the detailed router then stops on them (DRT-0352), although it
# had routed the same overflow clean on its first pass, which global_route -allow_congestion
# allows. Those guides are written again unmarked.
proc unmark_congested_guides {block} {
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  utl::report "ECO: $count congested guides unmarked"
}

set mode $::env(ECO_MODE)

# Names of added cells
# A later ECO repeats these sessions on a database that already holds the release's cells and
# nets of the same names, and insert_buffer then joined a scan data pin to the release's own
# scan_hold_1_net, which cut scan chain 0. ECO_NAME_PREFIX keeps its names apart.
if {![info exists ::env(ECO_NAME_PREFIX)]} {
  set ::env(ECO_NAME_PREFIX) ""
}

# Setup moves on the routed chip
# Cells are resized and pins swapped, and no net is buffered again. On a routed database
# repair_timing builds a rebuffered net's tree from the global routes that it loads from the
# guides, and on fanout2018's net (net2017, six pins) that tree reached one pin and stopped the
# session (RSZ-0074), in a clean run of release 1.0 and again when the release run's own database
# was repaired to a margin of 0.4 ns. Sizing alone met that margin without an error.
set setup_moves "sizeup,swap"
set twins 0
set twin_nets {}
set moved_insts {}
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

set block [ord::get_db_block]
set pins_before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# The functional ECO of a later release routes its sessions with a plain global route, which
# keeps every net that still has its wires: on the release 1.1 edit the incremental router
# stopped on a data net (GRT-0183, heap underflow during 3D maze routing). Run first, while every
# net has its wires, it routes nothing but sets the router up, since a resized cell's callback
# into the router otherwise stops the session (segmentation fault in addDirtyNet).
set ::plain_route [expr {[info exists ::env(ECO_PLAIN_GLOBAL_ROUTE)] && $::env(ECO_PLAIN_GLOBAL_ROUTE)}]
if {$plain_route} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion -verbose
} else {
  global_route -start_incremental
}

# Guides against pins
# Every net's pins must lie within a GCell of its guides, or the incremental router starts from
# a route that does not reach them. Such a net is routed again from scratch.
set gcell 7200
set stale_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set boxes [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [expr {[$box xMin] - $gcell}] [expr {[$box yMin] - $gcell}] \
      [expr {[$box xMax] + $gcell}] [expr {[$box yMax] + $gcell}]
  }]
  if {![llength $boxes]} {
    continue
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set covered 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend stale_nets $net
      break
    }
  }
}
foreach net $stale_nets {
  set pin [lindex [$net getITerms] 0]
  $pin disconnect
  $pin connect $net
}
utl::report "ECO: [llength $stale_nets] nets with a pin outside their guides, routed again:\
  [lmap net [lrange $stale_nets 0 9] {$net getName}]"

# Parasitics of both corners, read from files: extract_parasitics in this session would leave the
# wires in a form that the detailed router refuses (DRT-1010).
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Antenna pins that the diodes of earlier sessions did not mend
# A diode that the router joins to a net only on Metal3 or above does not guard a Metal2 run at a
# gate. In the derivative's clean run of b463eb9 a broadcast data net kept a Metal2 ratio of
# 246.49 against 200 at one station register's D pin through every session, with eleven diodes
# beside the pin; repair_antennas -jumper_only left it as it was. Such a pin gets an sg13g2_buf_8
# of its own, whose input gate (0.73 um2 against the flop's 0.23) takes the run instead.
if {$mode ne "decap"} {
  set antenna_report $::env(REPORTS_DIR)/6_eco_${mode}_antenna_start.rpt
  check_antennas -report_violating_nets -report_file $antenna_report
  set antenna_pins {}
  if {[file exists $antenna_report]} {
    set stream [open $antenna_report]
    set net_name ""
    set pin_name ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*Net:\s+(\S+)} $line - net_name]} {
        continue
      }
      if {[regexp {^\s*Pin:\s+(\S+)} $line - pin_name]} {
        continue
      }
      if {[string match *VIOLATED* $line] && $pin_name ne "" &&
          ![dict exists $antenna_pins $pin_name]} {
        dict set antenna_pins $pin_name $net_name
      }
    }
    close $stream
  }
  dict for {pin_name net_name} $antenna_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
      utl::warn FLW 931 "ECO: antenna pin $pin_name not found, left as it is"
      continue
    }
    set name $::env(ECO_NAME_PREFIX)${mode}_antenna_buf_[incr ::antenna_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name $name -net_name ${name}_net
    foreach touched [list [$block findNet $net_name] [$block findNet ${name}_net]] {
      if {$touched ne "NULL"} {
        lappend twin_nets $touched
      }
    }
    utl::report "ECO: $name ahead of antenna pin $pin_name on $net_name"
  }
}

if {$mode eq "decap"} {
  read_sdc $::env(CHIP_SDC)
} elseif {$mode in {scan scan_again}} {
  read_sdc $::env(CHIP_SCAN_SDC)

  # MISO's clock in scan shift
  # There MISO's register takes CLK through the SPI clock mux, the SPI tree and an inverter of its
  # own. In the derivative the tree builder hung that inverter on the tree's deepest leaf, and
  # once the port groups came earlier (mode ports) MISO's register was 1.2107 ns after the mean of
  # the top's port registers in scan shift at slow, against sign-off's 1.2. The inverter takes its
  # clock two buffer levels up the tree instead, about 0.26 ns earlier there. Where a buffer of
  # the tree does not drive the inverter (the release chip's mux has a clone of its own for it),
  # nothing changes.
  if {$mode eq "scan"} {
    set miso [$block findInst {u_core.u_spi_frontend/miso$_DFF_NN0_}]
    if {$miso eq "NULL"} {
      utl::error FLW 932 "ECO: no MISO register"
    }
    set inverter [[[$miso findITerm CLK] getNet] getFirstOutput]
    set inverter [expr {$inverter eq "NULL" ? "NULL" : [$inverter getInst]}]
    if {$inverter ne "NULL" && [string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
      set leaf [[$inverter findITerm A] getNet]
      set net $leaf
      set levels 0
      while {$levels < 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        if {![string match clkbuf_* [$buffer getName]] ||
            ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          break
        }
        set net [[$buffer findITerm A] getNet]
        incr levels
      }
      if {$levels == 2} {
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $net
        lappend twin_nets $leaf $net
        utl::report "ECO: MISO's clock inverter [$inverter getName] from [$leaf getName] to [$net getName]"
      }
    }
  }
  if {$plain_route} {
    repair_slew_on_wires
  }

  # Scan data pins short of the margin
  # These are judged on the extraction, ahead of the repair: once global routing has started, the
  # repair reads the global routes' parasitics, and it passed over SCAN_IN[1]'s path into
  # enable_next[12] at -0.04 ns on the extraction (+0.05 on its own view) in two passes. A scan
  # data pin is used only in this mode, so a delay cell right at the pin costs no functional path.
  foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 100 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SCD"} {
      continue
    }
    set name $::env(ECO_NAME_PREFIX)${mode}_hold_[incr ::scan_holds]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] \
      -load_pins $pin -buffer_name $name -net_name ${name}_net
    utl::report [format "ECO: %s ahead of %s at %.3f ns" $name [get_full_name $pin] \
      [get_property $path slack]]
  }

  # MISO's run to its pad is the one setup path of this mode with under a nanosecond to spare
  repair_timing -setup -setup_margin 0.05 -sequence $setup_moves -verbose
  repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
  upsize_over_capacitance
} elseif {$mode in {ports ports_again}} {
  # Port-register groups trimmed to the lanes on the routed parasitics (port_trim.tcl)
  read_sdc $::env(CHIP_SDC)
  source $::env(CHIP_FLOW)/port_trim.tcl
} elseif {$mode eq "slew"} {
  # Far branches of long nets near the slew limit (slew_branches.tcl)
  read_sdc $::env(CHIP_SDC)
  source $::env(CHIP_FLOW)/slew_branches.tcl
} elseif {$mode in {timing timing_again}} {
  # Functional setup and hold on the routed parasitics. On the chip at the fixed outline the
  # repair at global route left +0.06 ns, and the routed wires took the arbiters' chains of
  # sg13g2_buf_1 into the LMS engine to -0.23 ns; hold missed by up to 0.17 ns at the fast
  # corner. Cells may change size here, and the legalizer moves only them.
  read_sdc $::env(CHIP_SDC)
  if {$plain_route} {
    repair_slew_on_wires
  }

  # The second pass of the functional ECO buffers and clones as well. The edit's new logic in the
  # LMS engine missed setup by 2.07 ns on the first pass's wires and sizing left -0.16 ns. With
  # plain global routes the resizer builds each new net's tree from its pins, not from guides, so
  # the RSZ-0074 stop does not arise.
  set moves $setup_moves
  if {$mode eq "timing_again"} {
    set moves "sizeup,swap,buffer,clone"
  }
  repair_timing -setup -setup_margin 0.05 -sequence $moves -verbose
  repair_timing -hold -hold_margin 0.05 -verbose

  # The func session's capacitance step again, on this session's parasitics: two of the host
  # registers' outputs came to 648 fF against 600 only once routed.
  upsize_over_capacitance
} else {
  read_sdc $::env(CHIP_SDC)
  utl::report "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations on the routed chip"
  if {$plain_route} {
    repair_slew_on_wires
  }

  # Clock fanout
  # A clock buffer that drives more than eight pins gets a twin on the same input net, and the
  # loads are shared between the two by location, so the tree keeps its depth and its latency.
  # Antenna diodes are not loads.
  set max_fanout 8
  # A twin adds a load to the buffer above it. In the functional ECO, whose engine trees take
  # more than one twin, the pass is repeated until no buffer drives more than eight pins.
  set passes [expr {$plain_route ? 4 : 1}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set twins_before $twins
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

      # In the functional ECO the pass runs in two sessions and up to four times in each, and a
      # buffer may be split more than once, so the twin's name carries the session and the pass:
      # a name that exists already makes dbInst_create return NULL.
      set suffix [expr {$plain_route ? "_$::env(ECO_NAME_PREFIX)${mode}_twin$pass" : "_$::env(ECO_NAME_PREFIX)twin"}]
      set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
      set twin_net [odb::dbNet_create $block [$net getName]$suffix]
      if {$twin eq "NULL" || $twin_net eq "NULL"} {
        utl::error ECO 21 "clock twin of [$inst getName]: the name [$inst getName]$suffix is taken"
      }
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
    if {$twins == $twins_before} {
      break
    }
  }
  global_connect

  # Clock sinks over the slew limit
  # In the functional ECO the plain global route takes some clock wires round crowded rows, and
  # the edit's registers on the LMS engine's weight gate saw 510 ps of clock slew at the typical
  # corner, against sign-off's 150 ps. Each leaf of the engine's trees whose sinks see over 150 ps
  # on the extracted wires gets a second buffer, on the same input net, at the centre of those
  # sinks, and they move to it. The rest of the tree is frozen.
  if {$plain_route} {
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || ![string match *u_lms* [$net getName]]} {
        continue
      }
      set slow {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
            && [get_property [sta_pin_of $iterm] slew_max] > 0.15} {
          lappend slow $iterm
        }
      }
      if {![llength $slow]} {
        continue
      }
      set suffix _$::env(ECO_NAME_PREFIX)${mode}_near
      set near [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
      set near_net [odb::dbNet_create $block [$net getName]$suffix]
      if {$near eq "NULL" || $near_net eq "NULL"} {
        utl::error ECO 22 "clock buffer beside the sinks of [$inst getName]: the name [$inst getName]$suffix is taken"
      }
      $near_net setSigType CLOCK
      [$near findITerm A] connect [[$inst findITerm A] getNet]
      [$near findITerm X] connect $near_net
      set sum_x 0
      set sum_y 0
      foreach load $slow {
        $load disconnect
        $load connect $near_net
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $slow]
      $near setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $near setPlacementStatus PLACED
      lappend twin_nets $net $near_net [[$inst findITerm A] getNet]
      utl::report "ECO: [$inst getName] had $count sinks over 150 ps of clock slew, now on a buffer beside them"
      incr twins
    }
    global_connect
  }

  # Tie cells beside their pins
  # A tie cell that the placer left far from its only load drives a long constant wire, whose
  # transition broke the sample buffers' limit on their BIST pins (0.53 ns against 0.48 typical).
  set moved_ties 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    lassign [$inst getLocation] x y
    # The pin's own box, so that a tie for a macro pin lands by the pin
    set box [$load getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($px - $x) + abs($py - $y) > 50 * [$block getDbUnitsPerMicron]} {
      $inst setLocation $px $py
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend twin_nets $net
        }
      }
      lappend moved_insts $inst
      incr moved_ties
    }
  }
  utl::report "ECO: $moved_ties tie cells moved beside their pins"

  # Input pads that fan out
  # The resizer does not buffer a net that a pad drives, and TEST_MODE's reaches the scan
  # outputs' gates by the north pads, the SPI front end and the lanes with antenna diodes on it.
  # Each such net gets a strong buffer at the core's edge nearest its pad.
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
      continue
    }
    set output [$inst findITerm p2c]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= 2} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_buffer]
    set buffered [odb::dbNet_create $block [$net getName]_buffered]
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set box [$output getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend twin_nets $net $buffered
    utl::report "ECO: [$net getName] from [$inst getName] now buffered, [llength $loads] loads"
  }
  global_connect

  # Slew and capacitance
  # Nets that the repair creates carry no parasitics until they are routed (EST-0027), and antenna
  # repair may add diodes to them, so it aims 20% inside the limits, and a fresh extraction checks
  # the result at the end.
  repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose

  upsize_over_capacitance
}

set changed $moved_insts
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Crowded spots
# The first release 1.2 run's functional session put five buffers into a spot at the crossing of
# two lanes' store buses that already held 41 antenna diodes, tie cells and clock buffers, and its
# detailed routing stalled there at five violations. With new cells kept out of that spot, its
# first routing ended clean in 20 iterations rather than 33. So every 20 um bin whose cells at the
# session's start cover 80% of it and include eight diodes or more is blocked while the new and
# resized cells are legalized, and opened again before the placement check.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]
set bin_area [dict create]
set bin_diodes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $masters [$inst getName]] || [$master isBlock] || [$master isPad]
      || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr bin_area $key [expr {[$box getDX] * [$box getDY]}]
  if {[string match *antenna* [$master getName]]} {
    dict incr bin_diodes $key
  }
}
set crowded {}
dict for {key diodes} $bin_diodes {
  if {$diodes >= 8 && [dict get $bin_area $key] >= 0.8 * $bin * $bin} {
    lassign $key column row
    lappend crowded [odb::dbBlockage_create $block [expr {$column * $bin}] [expr {$row * $bin}] \
      [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}]]
    utl::report "ECO: crowded bin at ([expr {$column * 20}], [expr {$row * 20}]) um, $diodes diodes,\
      [format %.0f [expr {100.0 * [dict get $bin_area $key] / $bin / $bin}]]% covered, kept free of moved cells"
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
foreach blockage $crowded {
  odb::dbBlockage_destroy $blockage
}
check_placement

# Route the touched nets again
set nets [concat $twin_nets $stale_nets]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
# Nets whose pins changed
# The incremental router learns of every such net from the database's callbacks. The plain global
# route does not, and a pin swap of repair_timing left 25 nets open on the release 1.1 trial, so
# every net whose pins differ from the session's start is routed again as well.
if {$plain_route} {
  set swapped 0
  set pins_after [net_pins $block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_after $name]} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      if {$net ni $nets} {
        lappend nets $net
        incr swapped
      }
    }
  }
  utl::report "ECO: $swapped more nets whose pins changed"
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: $twins clock buffer twins, [llength $changed] cells added or resized,\
  [llength $nets] nets to route again"
if {$plain_route} {
  global_route -congestion_iterations 30 -allow_congestion -verbose
} else {
  global_route -end_incremental
}
if {$mode ne "decap"} {
  route_detailed

  # Antennas on the new wires
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    if {$plain_route} {
      unmark_congested_guides $block
    }
    route_detailed
    incr rounds
  }
}

# Decoupling cells in the empty sites, once the diodes have theirs, with filler cells for what
# is left of each gap, and a further pass of the router over the shapes that they disturb (placed
# as filler after routing with nothing to follow, they broke rule M1.b beside some cells). The
# filler placer stops (DPL-0002) on a gap that the decoupling cells alone cannot fill.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set decaps 0
foreach inst [$block getInsts] {
  incr decaps [string match sg13g2_decap_* [[$inst getMaster] getName]]
}
utl::report "ECO: $decaps decoupling cells"
if {$plain_route} {
  unmark_congested_guides $block
}
route_detailed
check_antennas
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
if {$mode eq "slew"} {
  report_check_types -max_slew -violators
}
