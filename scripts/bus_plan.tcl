# Bus plan of the routed chip: route, layers, stations, repeaters, worst slack and transition

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built [regexp {^[456]_} [file tail $::env(ODB)]]
read_sdc $::env(SDC)
if {[info exists ::env(MUTATION)]} {
  source $::env(MUTATION)
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
  fail "parasitics: [file tail $::env(SPEF)] does not exist, so the figures are estimates"
}

# Transition limit of the cell library
set handle [open [lindex $::env(LIBS) 0]]
regexp {default_max_transition\s*:\s*([\d.]+)} [read $handle 200000] -> max_transition
close $handle

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Routed length of a net on each layer, in database units
proc wire_lengths {net} {
  set lengths {}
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
      set step 0
      if {[llength $previous]} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      dict incr lengths $layer $step
      set previous $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set top [[$via getTopLayer] getName]
      set layer [expr {$top eq $layer ? [[$via getBottomLayer] getName] : $top}]
      dict incr lengths $layer 0
    }
  }
  return $lengths
}

proc unit_of {name} {
  if {[regexp {^u_core\.((gen_lane\[\d+\]\.)?u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc is_repeater {cell} {
  return [regexp {^sg13g2_(buf|dlygate)} $cell]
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

# One bus
# Every receiving pin's worst path is walked from register to register. Its cells give the
# stations and repeaters, its nets the layers, and the places of its cells the fences passed.
proc bus {name pins args} {
  global fences micron max_transition rows
  if {![llength $pins]} {
    fail "bus $name: no pin matches"
    return
  }
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count [llength $pins] \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "bus $name: no timed path"
    return
  }
  set starts {}
  set ends {}
  set repeaters {}
  set nets {}
  set passed {}
  set worst_slew 0.0
  foreach path $paths {
    dict set starts [unit_of [get_full_name [get_property $path startpoint]]] 1
    dict set ends [unit_of [get_full_name [get_property $path endpoint]]] 1
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      if {[is_repeater [get_property $cell ref_name]]} {
        dict set repeaters [get_full_name $cell] 1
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
      dict set passed [expr {$inside eq "" ? "open rows" : "fence $inside"}] 1
    }
  }

  # Layers, by routed length
  set lengths {}
  foreach net_name [dict keys $nets] {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    dict for {layer length} [wire_lengths $net] {
      dict incr lengths $layer $length
    }
  }
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  set layers {}
  foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
    if {$length > 0} {
      lappend layers [format "%s %.0f um" $layer [expr {double($length) / $micron}]]
    }
  }
  if {$total == 0} {
    fail "bus $name: its nets carry no routed wire"
    set layers {"not routed"}
  }

  set slack [get_property [lindex $paths 0] slack]
  set stations "[join [dict keys $starts] {, }] to [join [dict keys $ends] {, }]"
  lappend rows [list $name "[join [dict keys $passed] {, }]" [join $layers {, }] $stations \
    [dict size $repeaters] $slack $worst_slew [llength $paths]]
  puts [format "bus %-26s slack %7.3f ns, transition %.3f ns, %d repeaters, %s" $name $slack \
    $worst_slew [dict size $repeaters] [join $layers {, }]]
  if {$slack < 0} {
    fail [format "bus %s: slack %.3f ns" $name $slack]
  }
  if {$worst_slew > $max_transition} {
    fail [format "bus %s: transition %.3f ns over the library's %.3f ns" $name $worst_slew $max_transition]
  }
}

# Buses
# The same pins as the placement report: the receiving registers or lane pins of each run. The
# readout starts at the arbiters' registers, because the bridge's own paths end on the same pins.
set rows {}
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
set bridge [get_pins u_core.u_spi_bridge/*/D]
bus "readout to SPI bridge" $bridge -from [get_cells u_core.gen_lane*.u_arbiter/*] -to $bridge

# Table
set table [open $::env(TABLE) w]
puts $table "Bus plan"
puts $table "========"
puts $table ""
puts $table "Measured on [file tail $::env(ODB)] with [string map {( "" ) ""} $parasitics], slow corner,\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks. Stations are the units of the launching and\
  capturing registers, and each run is one register stage."
puts $table ""
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {bus route layers stations repeaters "worst slack (ns)" "worst transition (ns)"} {
  puts $table "   [expr {$heading eq "bus" ? "*" : " "}] - $heading"
}
foreach row $rows {
  lassign $row name route layers stations repeaters slack slew bits
  puts $table "   * - $name ($bits paths)"
  puts $table "     - $route"
  puts $table "     - $layers"
  puts $table "     - $stations"
  puts $table "     - $repeaters"
  puts $table [format "     - %.3f" $slack]
  puts $table [format "     - %.3f" $slew]
}
close $table

if {[llength $failures]} {
  puts "BUS_PLAN FAIL: [llength $failures] check(s)"
  exit 1
}
puts "BUS_PLAN PASS"
