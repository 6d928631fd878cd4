# Utilization of the chip core counted flat over the top and its lanes, and the fixed outline
# The specification fixes the core at RTL freeze (1,935.36 um square, sized for 52% of the free
# area), so the check holds the core to that outline and reports the utilization of the run.

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : 0.52}]
set outline [expr {[info exists ::env(CORE_SIDE_UM)] ? $::env(CORE_SIDE_UM) : 1935.36}]
set halo [expr {[info exists ::env(HALO_UM)] ? $::env(HALO_UM) : 20.0}]

read_db $::env(CHIP_ODB)
if {[info exists ::env(MUTATION)]} {
  source $::env(MUTATION)
}
set chip [ord::get_db_block]
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_ODB)
set lane_block [[$lane_db getChip] getBlock]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Scan-inserted logic
# Every placed row cell counts, ties and repair buffers too, but fill and decap do not.
proc logic_area {block} {
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {fill|decap} [$master getName]]} {
      continue
    }
    incr count
    set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  return [list $count $area]
}

# Lane to chip coordinates
# Only the orientations that the floorplan uses are mapped. The lane's die is its LEF size.
proc to_chip {lane_die inst x y} {
  set box [$inst getBBox]
  set dx [expr {$x - [$lane_die xMin]}]
  set dy [expr {$y - [$lane_die yMin]}]
  switch [$inst getOrient] {
    R0   { return [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]] }
    MY   { return [list [expr {[$box xMax] - $dx}] [expr {[$box yMin] + $dy}]] }
    MX   { return [list [expr {[$box xMin] + $dx}] [expr {[$box yMax] - $dy}]] }
    R180 { return [list [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]] }
  }
  return {}
}

set micron [$chip getDbUnitsPerMicron]
if {[$lane_block getDbUnitsPerMicron] != $micron} {
  fail "units: the lane database has [$lane_block getDbUnitsPerMicron] units per um, the chip $micron"
}
set core [$chip getCoreArea]
set lane_die [$lane_block getDieArea]

# SRAMs of both levels in chip coordinates, in um
set srams {}
set lane_count 0
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] ne [$lane_block getName]} {
    lappend srams [list [$inst getName] [um $chip [$box xMin]] [um $chip [$box yMin]] \
      [um $chip [$box xMax]] [um $chip [$box yMax]]]
    continue
  }
  incr lane_count
  if {[$master getWidth] != [$lane_die dx] || [$master getHeight] != [$lane_die dy]} {
    fail [format "lane %s: its view is %.2f x %.2f um, the lane database's die %.2f x %.2f um" \
      [$inst getName] [um $chip [$master getWidth]] [um $chip [$master getHeight]] \
      [um $chip [$lane_die dx]] [um $chip [$lane_die dy]]]
  }
  foreach sram [$lane_block getInsts] {
    if {[[$sram getMaster] getType] ne "BLOCK"} {
      continue
    }
    set sram_box [$sram getBBox]
    set corner_low [to_chip $lane_die $inst [$sram_box xMin] [$sram_box yMin]]
    set corner_high [to_chip $lane_die $inst [$sram_box xMax] [$sram_box yMax]]
    if {$corner_low eq ""} {
      fail "lane [$inst getName]: orientation [$inst getOrient] is not mapped"
      continue
    }
    lassign $corner_low x0 y0
    lassign $corner_high x1 y1
    lappend srams [list "[$inst getName]/[$sram getName]" \
      [um $chip [expr {min($x0, $x1)}]] [um $chip [expr {min($y0, $y1)}]] \
      [um $chip [expr {max($x0, $x1)}]] [um $chip [expr {max($y0, $y1)}]]]
  }
}
if {$lane_count == 0} {
  fail "lanes: the chip has no instance of [$lane_block getName]"
}

# Area that the SRAMs and halos take from the core
# Halos are clipped to the core and their union is taken, since neighbouring halos may overlap.
set core_x0 [um $chip [$core xMin]]
set core_y0 [um $chip [$core yMin]]
set core_x1 [um $chip [$core xMax]]
set core_y1 [um $chip [$core yMax]]
set boxes {}
foreach sram $srams {
  lassign $sram name x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail [format "sram %s: (%.2f %.2f) to (%.2f %.2f) um is not inside the chip core" $name $x0 $y0 $x1 $y1]
  }
  lappend boxes [list [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
    [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
}
set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set blocked [expr {$blocked + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * \
          ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
        break
      }
    }
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free [expr {$core_area - $blocked}]

# Figures
lassign [logic_area $chip] top_count top_area
lassign [logic_area $lane_block] lane_cells lane_area
set cell_area [expr {$top_area + $lane_count * $lane_area}]
set utilization [expr {$cell_area / $free}]
# The side at the target keeps the same SRAM and halo area, as if the SRAMs moved with the edges
set side [expr {sqrt($cell_area / $target + $blocked)}]

puts [format "chip %s, lane %s" [file tail $::env(CHIP_ODB)] [file tail $::env(LANE_ODB)]]
puts [format "top cells        %8d  %12.0f um2" $top_count $top_area]
puts [format "lane cells       %8d  %12.0f um2 each, %d lanes" $lane_cells $lane_area $lane_count]
puts [format "cell area        %22.0f um2" $cell_area]
puts [format "core             %22.0f um2 (%.2f x %.2f um)" $core_area [expr {$core_x1 - $core_x0}] \
  [expr {$core_y1 - $core_y0}]]
puts [format "SRAMs and halos  %22.0f um2 (%d SRAMs, %.0f um halos)" $blocked [llength $srams] $halo]
puts [format "free             %22.0f um2" $free]
puts [format "utilization      %21.1f%%  target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
puts [format "square core side at the target %.0f um" $side]

set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
if {abs($width - $outline) > 0.005 || abs($height - $outline) > 0.005} {
  fail [format "outline: the core is %.2f x %.2f um, the specification fixes %.2f um square" \
    $width $height $outline]
}
puts [format "outline          %.2f um square, fixed at %.2f um" $width $outline]

if {[llength $failures]} {
  puts "FLAT_UTILIZATION FAIL: [llength $failures] check(s)"
  exit 1
}
puts "FLAT_UTILIZATION PASS"
