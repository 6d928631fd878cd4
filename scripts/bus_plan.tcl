# Bus plan of the routed chip: route, layers, stations, repeaters, slack at slow and fast, transition

# Corners
# Both corners share one session, each with its own libraries and extraction. SLOW_SPEF and
# FAST_SPEF name the files, and a missing one is a failure rather than an estimate.
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
set ::clock_tree_built [regexp {^[456]_} [file tail $::env(ODB)]]
read_sdc $::env(SDC)
if {[info exists ::env(MUTATION)]} {
  source $::env(MUTATION)
}

set parasitics {}
foreach corner $corners {
  set spef $::env([string toupper $corner]_SPEF)
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
    lappend parasitics [file tail $spef]
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    lappend parasitics "placement estimate at $corner"
    fail "parasitics: [file tail $spef] does not exist, so the $corner figures are estimates"
  }
}

# Transition limit of the cell library
set handle [open [lindex $::env(SLOW_LIBS) 0]]
regexp {default_max_transition\s*:\s*([\d.]+)} [read $handle 200000] -> max_transition
close $handle

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Routed segments of a net: layer and both ends in database units, vias as zero-length points
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lappend segments [list $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set top [[$via getTopLayer] getName]
      set layer [expr {$top eq $layer ? [[$via getBottomLayer] getName] : $top}]
    }
  }
  return $segments
}

proc unit_of {name} {
  if {[regexp {^u_core\.((gen_lane\[\d+\]\.)?u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^pad_} $name] || ![regexp {[./]} $name]} {
    return "pads"
  }
  return ""
}

# Hold repair adds delay cells, which are counted apart from the repeaters
proc cell_role {cell} {
  if {[regexp {^sg13g2_dlygate} $cell]} {
    return hold
  }
  if {[regexp {^sg13g2_buf} $cell]} {
    return repeater
  }
  return ""
}

# Fences
# They are taken from FENCE_ODB when given, because the flow may dissolve them before detailed
# placement.
set fence_block $block
if {[info exists ::env(FENCE_ODB)]} {
  set fence_db [odb::dbDatabase_create]
  odb::read_db $fence_db $::env(FENCE_ODB)
  set fence_block [[$fence_db getChip] getBlock]
}
set fences {}
foreach region [$fence_block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SRAM strips and lanes
# The top's own SRAMs come from this database and the lanes' from LANE_ODB, mapped through each
# lane instance's orientation. The lane's abstract hides its SRAMs from the top.
set srams {}
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set corners_of_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams [list [$inst getName] {*}$corners_of_box]
  } else {
    lappend lanes [list $inst {*}$corners_of_box]
  }
}
if {[info exists ::env(LANE_ODB)] && [llength $lanes]} {
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(LANE_ODB)
  set lane_block [[$lane_db getChip] getBlock]
  set lane_die [$lane_block getDieArea]
  foreach lane $lanes {
    lassign $lane inst x0 y0 x1 y1
    set orient [$inst getOrient]
    foreach sram [$lane_block getInsts] {
      if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
        continue
      }
      set box [$sram getBBox]
      set left [expr {[$box xMin] - [$lane_die xMin]}]
      set right [expr {[$box xMax] - [$lane_die xMin]}]
      set bottom [expr {[$box yMin] - [$lane_die yMin]}]
      set top [expr {[$box yMax] - [$lane_die yMin]}]
      switch $orient {
        R0 { set mapped [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]] }
        MY { set mapped [list [expr {$x1 - $right}] [expr {$y0 + $bottom}] [expr {$x1 - $left}] [expr {$y0 + $top}]] }
        MX { set mapped [list [expr {$x0 + $left}] [expr {$y1 - $top}] [expr {$x0 + $right}] [expr {$y1 - $bottom}]] }
        R180 { set mapped [list [expr {$x1 - $right}] [expr {$y1 - $top}] [expr {$x1 - $left}] [expr {$y1 - $bottom}]] }
        default {
          fail "lane [$inst getName]: orientation $orient is not mapped"
          continue
        }
      }
      lappend srams [list "[$inst getName]/[$sram getName]" {*}$mapped]
    }
  }
} elseif {[llength $lanes]} {
  fail "srams: LANE_ODB is not given, so the lanes' SRAM strips are not known"
}

# Length of a segment inside a box
proc overlap {segment box} {
  lassign $segment layer ax ay bx by
  lassign $box x0 y0 x1 y1
  set left [expr {max(min($ax, $bx), $x0)}]
  set right [expr {min(max($ax, $bx), $x1)}]
  set bottom [expr {max(min($ay, $by), $y0)}]
  set top [expr {min(max($ay, $by), $y1)}]
  if {$left > $right || $bottom > $top} {
    return 0
  }
  return [expr {($right - $left) + ($top - $bottom)}]
}

proc micron_list {lengths} {
  global micron
  set text {}
  foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
    if {$length > 0} {
      lappend text [format "%s %.0f um" $layer [expr {double($length) / $micron}]]
    }
  }
  return $text
}

# Worst slack of a bus at one corner and delay, or "none" without a timed path
proc worst {corner delay arguments} {
  set paths [find_timing_paths -corner $corner -path_delay $delay {*}$arguments -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

# One bus
# Every receiving pin's worst setup path at the slow corner is walked from register to register.
# Its cells give the stations and repeaters, its nets the layers and the SRAM crossings, and the
# places of its cells the fences passed.
set shapes [open $::env(SHAPES) w]
proc bus {name pins args} {
  global fences micron max_transition rows srams shapes
  if {![llength $pins]} {
    fail "bus $name: no pin matches"
    return
  }
  set paths [find_timing_paths -corner slow -path_delay max {*}$args -group_path_count [llength $pins] \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "bus $name: no timed path"
    return
  }
  set starts {}
  set ends {}
  array set added {repeater {} hold {}}
  set nets {}
  set passed {}
  set worst_slew 0.0
  foreach path $paths {
    dict set starts [unit_of [get_full_name [get_property $path startpoint]]] 1
    dict set ends [unit_of [get_full_name [get_property $path endpoint]]] 1
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # The pad's own pin and the port carry the board's edge, which the pad's tables cover
      if {![$pin is_top_level_port] && ![string match */pad [get_full_name $pin]]} {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL}} {
        dict set nets [get_full_name $net] $net
      }
      if {[$pin is_top_level_port] || [catch {get_cells -of_objects $pin} cell] || $cell in {"" NULL}} {
        continue
      }
      set role [cell_role [get_property $cell ref_name]]
      if {$role ne ""} {
        dict set added($role) [get_full_name $cell] 1
      }
      set inst [sta::sta_to_db_inst $cell]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside ""
      foreach fence $fences {
        lassign $fence fence_name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside $fence_name
        }
      }
      if {![string match pad_* [get_full_name $cell]]} {
        dict set passed [expr {$inside eq "" ? "open rows" : "fence $inside"}] 1
      }
    }
  }

  # Layers and SRAM crossings, by routed length
  set lengths {}
  set crossed {}
  set total 0
  set extent {}
  foreach net [dict values $nets] {
    set net [sta::sta_to_db_net $net]
    foreach segment [wire_segments $net] {
      lassign $segment layer ax ay bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      dict incr lengths $layer $length
      incr total $length
      if {$length > 0} {
        puts $shapes [join [list wire $name {*}$segment] "\t"]
        if {![llength $extent]} {
          set extent [list $ax $ay $ax $ay]
        }
        lassign $extent x0 y0 x1 y1
        set extent [list [expr {min($x0, $ax, $bx)}] [expr {min($y0, $ay, $by)}] \
          [expr {max($x1, $ax, $bx)}] [expr {max($y1, $ay, $by)}]]
      }
      foreach sram $srams {
        set over [overlap $segment [lrange $sram 1 end]]
        if {$over > 0} {
          dict incr crossed $layer $over
        }
      }
    }
  }
  set layers [micron_list $lengths]
  if {$total == 0} {
    fail "bus $name: its nets carry no routed wire"
    set layers {"not routed"}
  }
  set over_srams [micron_list $crossed]
  if {![llength $over_srams]} {
    set over_srams {none}
  }

  foreach corner {slow fast} {
    foreach delay {max min} {
      set slack($corner,$delay) [worst $corner $delay $args]
    }
  }
  set stations "[join [dict keys $starts] {, }] to [join [dict keys $ends] {, }]"
  set route [join [dict keys $passed] {, }]
  if {[llength $extent]} {
    lassign $extent x0 y0 x1 y1
    append route [format ", spanning %.0f x %.0f um" [expr {double($x1 - $x0) / $micron}] \
      [expr {double($y1 - $y0) / $micron}]]
  }
  set repeaters [dict size $added(repeater)]
  if {[dict size $added(hold)]} {
    append repeaters " and [dict size $added(hold)] hold delay cells"
  }
  lappend rows [list $name $route [join $layers {, }] [join $over_srams {, }] \
    $stations $repeaters $slack(slow,max) $slack(fast,max) $slack(slow,min) $slack(fast,min) \
    $worst_slew [llength $paths]]
  puts [format "bus %-28s setup %7s / %7s ns, hold %7s / %7s ns, transition %.3f ns, repeaters %s, over SRAMs %s" \
    $name {*}[lmap key {slow,max fast,max slow,min fast,min} {figure $slack($key)}] $worst_slew \
    $repeaters [join $over_srams {, }]]
  foreach key {slow,max fast,max slow,min fast,min} {
    if {$slack($key) eq "none"} {
      fail "bus $name: no timed path for [expr {[string match *max $key] ? "setup" : "hold"}] at [lindex [split $key ,] 0]"
    } elseif {$slack($key) < 0} {
      fail [format "bus %s: %s slack %.3f ns at %s" $name [expr {[string match *max $key] ? "setup" : "hold"}] \
        $slack($key) [lindex [split $key ,] 0]]
    }
  }
  if {$worst_slew > $max_transition} {
    fail [format "bus %s: transition %.3f ns over the library's %.3f ns" $name $worst_slew $max_transition]
  }
}

proc figure {value} {
  if {$value eq "none"} {
    return none
  }
  return [format "%+.3f" $value]
}

# Buses
# The receiving registers or lane pins of each run. The readout starts at the arbiters'
# registers, because the bridge's own paths end on the same pins.
set rows {}
set adc_pads [get_ports ADC_D*]
bus "converter pads to capture" $adc_pads -from $adc_pads
set stations [get_pins u_core.gen_lane*.u_station/*/D]
bus "broadcast S0 to S1" $stations -to $stations
foreach lane [get_cells -filter "ref_name == corr_lane" *] {
  set index [regsub {.*gen_lane\[(\d+)\].*} [get_full_name $lane] {\1}]
  set prefix "u_core.gen_lane\\\[$index\\\].u_lane"
  set broadcast [get_pins $prefix/bc_*]
  bus "broadcast S1 to lane $index" $broadcast -to $broadcast
  set requests [get_pins $prefix/st_*]
  bus "store bus to lane $index" $requests -to $requests
  set replies [get_pins "$prefix/st_rdata* $prefix/st_rvalid $prefix/st_accept"]
  bus "store bus from lane $index" $replies -through $replies
}
set arbiters [get_cells u_core.gen_lane*.u_arbiter/*]
set bridge [get_pins u_core.u_spi_bridge/*/D]
bus "readout to SPI bridge" $bridge -from $arbiters -to $bridge
set arbiter_inputs [get_pins u_core.gen_lane*.u_arbiter/*/D]
bus "SPI bridge to arbiters" $arbiter_inputs -from [get_cells u_core.u_spi_bridge/*] -to $arbiter_inputs
set miso [get_ports MISO]
bus "readout to MISO pad" $miso -to $miso
close $shapes

# Boxes for the picture
set shapes [open $::env(SHAPES) a]
set die [$block getDieArea]
puts $shapes [join [list box die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "\t"]
foreach lane $lanes {
  puts $shapes [join [list box lane [[lindex $lane 0] getName] {*}[lrange $lane 1 end]] "\t"]
}
foreach sram $srams {
  puts $shapes [join [list box sram {*}$sram] "\t"]
}
foreach fence $fences {
  puts $shapes [join [list box fence {*}$fence] "\t"]
}
# Table and picture name the database and commit, because both are committed
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : [file tail $::env(ODB)]}]
set commit [expr {[info exists ::env(COMMIT)] ? $::env(COMMIT) : "unknown"}]
puts $shapes "units\t$micron"
puts $shapes "source\t$source at commit $commit"
close $shapes

# Table
set table [open $::env(TABLE) w]
puts $table ".. Generated by scripts/bus_plan.tcl (make bus-plan) from $source at commit $commit. Do not edit."
puts $table ""
puts $table "Measured on [file tail $::env(ODB)] with [join $parasitics { and }],\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks. Setup and hold slack are given at the slow and at\
  the fast corner, and the transition is the worst on any path at either corner. Stations are the units of the\
  launching and capturing registers, and each run is one register stage. The wire over SRAMs is the routed\
  length that lies over an SRAM of the top or of a lane, by layer."
puts $table ""
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
set headings {bus route layers "over SRAMs" stations repeaters "setup slow / fast (ns)" "hold slow / fast (ns)" \
  "worst transition (ns)"}
foreach heading $headings {
  puts $table "   [expr {$heading eq "bus" ? "*" : " "}] - $heading"
}
foreach row $rows {
  lassign $row name route layers over stations repeaters setup_slow setup_fast hold_slow hold_fast slew bits
  puts $table "   * - $name ($bits [expr {$bits == 1 ? "path" : "paths"}])"
  puts $table "     - $route"
  puts $table "     - $layers"
  puts $table "     - $over"
  puts $table "     - $stations"
  puts $table "     - $repeaters"
  puts $table "     - [figure $setup_slow] / [figure $setup_fast]"
  puts $table "     - [figure $hold_slow] / [figure $hold_fast]"
  puts $table [format "     - %.3f" $slew]
}
close $table

if {[llength $failures]} {
  puts "BUS_PLAN FAIL: [llength $failures] check(s)"
  exit 1
}
puts "BUS_PLAN PASS"
