# Cells that repair put inside a fence join that fence
# Repair buffers belong to no group, and the detailed placer keeps them out of every exclusive
# region, so a buffer on a net inside a fence would have to move out of the fence entirely.
# A cell in the macro halo beside a fence has no row nearer than the fence's, so it joins too,
# and so does a repeater left over a lane if a fence is its nearest row area (the wires from
# the east fence to the IRQ and MISO pads run past lane 1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
set reach [expr {400 * $dbu}]

proc distance {x y box} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over_macro 0
  foreach macro $macros {
    if {[distance $x $y $macro] == 0} {
      set over_macro 1
    }
  }
  set nearest ""
  set nearest_distance $reach
  foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    set gap [distance $x $y $fence]
    if {($gap <= $margin || $over_macro) && $gap <= $nearest_distance} {
      set nearest $region
      set nearest_distance $gap
    }
  }
  if {$nearest ne ""} {
    [lindex [$nearest getGroups] 0] addInst $inst
    incr joined
  }
}
utl::report "Fences: $joined repair cells joined the fence they were placed in or next to"
