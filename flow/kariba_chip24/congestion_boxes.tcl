# Global-route usage per routing cell, for congestion_picture.py
# ODB=... BOXES=... openroad -exit congestion_boxes.tcl
# Usage is global routing's own demand over its capacity in each routing cell, summed over
# Metal2 to Metal5. The power grid's vias and the cells' pins count as demand. Macros are written as outlines.
# The share of cells in each tenth of usage is printed as a histogram.

read_db $::env(ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "CONGESTION FAIL $::env(ODB) has no global routing grid"
  exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

proc cell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Usage and capacity that global routing left in each routing cell
set tech [[ord::get_db] getTech]
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  lappend layers [$tech findLayer $name]
}
# Routing cells under a macro or outside the core are left out: global routing counts a macro's
# obstructions as used tracks, so they would read as full.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc covered {x y} {
  global core macros
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 1
  }
  foreach box $macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set cells 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    if {[covered [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}] \
        [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]]} {
      continue
    }
    set capacity 0
    set usage 0
    foreach layer $layers {
      incr capacity [expr {int([$grid getCapacity $layer $i $j])}]
      incr usage [expr {int([$grid getUsage $layer $i $j])}]
    }
    if {$capacity > 0} {
      set cell_usage($i,$j) [expr {100.0 * $usage / $capacity}]
      incr cells
    }
  }
}
if {!$cells} {
  puts "CONGESTION FAIL $::env(ODB) has no global routing usage"
  exit 1
}

set out [open $::env(BOXES) w]
puts $out [format "die %.2f %.2f %.2f %.2f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set worst 0.0
foreach key [array names cell_usage] {
  lassign [split $key ,] i j
  set usage $cell_usage($key)
  set worst [expr {max($worst, $usage)}]
  set bin [expr {min(100, 10 * int(ceil($usage / 10.0)))}]
  puts $out [format "usage_%03d %.2f %.2f %.2f %.2f" $bin [expr {[lindex $xs $i] / double($dbu)}] \
    [expr {[lindex $ys $j] / double($dbu)}] [expr {[lindex $xs [expr {$i + 1}]] / double($dbu)}] \
    [expr {[lindex $ys [expr {$j + 1}]] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $out
foreach key [array names cell_usage] {
  incr histogram([expr {min(10, int($cell_usage($key) / 10.0))}])
}
foreach bin [lsort -integer [array names histogram]] {
  puts [format "CONGESTION %3d%% to %3d%%: %6d routing cells" [expr {10 * $bin}] [expr {10 * $bin + 10}] $histogram($bin)]
}
puts [format "CONGESTION %d routing cells in use, the busiest at %.0f%% of its capacity on Metal2 to Metal5" $cells $worst]
