# Signal nets whose global-route guides reach far beyond their pins' box
# Variables: ODB and LIMIT_UM (default 400). Run with openroad -exit. A net counts when the guides'
# box, width plus height, exceeds the pins' box by more than LIMIT_UM.

if {![file readable $::env(ODB)]} {
  puts "FAIL cannot read $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set limit [expr {[info exists ::env(LIMIT_UM)] ? $::env(LIMIT_UM) : 400}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed 0
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  incr routed

  # Pins' box
  set points {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend points $x $y
  }
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set pins [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # Guides' box
  set xs {}
  set ys {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  set excess [expr {double($span - $pins) / $dbu}]
  if {$excess > $limit} {
    incr count
    puts [format "detour %6.0f um  %s" $excess [$net getName]]
  }
}
if {$routed == 0} {
  puts "FAIL no net of [file tail $::env(ODB)] has guides"
  exit 1
}
puts "guide detours: $count of $routed routed signal nets exceed their pins' box by over $limit um"
