# Far branches near the slew limit, on the routed chip (sourced by eco.tcl, mode slew)
#
# The functional session buffers a net whose driver is at its largest size at the driver itself
# (buffer_far_loads in eco.tcl), so the buffer drives the whole of the long wire. The broadcast
# data from the spine to the three lanes' stations runs that way: the spine lies in the south-west
# square and lanes 1 and 2 take their station data in the east channel, 500 to 700 um of wire
# away.
#
# Here every signal pin whose transition at the slow corner on this session's extraction exceeds
# SLEW_BRANCH_RATIO of its limit marks its net. The net's loads that lie nearer to the centroid
# of its marked pins than to its driver form the far branch, which gets an sg13g2_buf_8 of its
# own, placed at the point of the net's global-route guides that is nearest to half-way between
# the driver and that centroid (Manhattan distance, both legs counted). Guides over a macro, a pad
# or a placement blockage are not used. Antenna diodes go with the branch that they lie on.
# Pads and their nets, clock nets and nets that a pad drives are left to the sessions before.
#
# Appends the nets that it cuts to twin_nets; eco.tcl routes them again, with the new buffers' nets.

set slew_ratio 0.8
if {[info exists ::env(SLEW_BRANCH_RATIO)]} {
  set slew_ratio $::env(SLEW_BRANCH_RATIO)
}
set slew_block [ord::get_db_block]

# Pins over the limit in force: {pin limit slew}
proc slew_branch_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend found [list $pin $limit $slew]
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 943 "slew branches: unparsed line in the slew report: $line"
    }
  }
  return $found
}

# A design limit at the ratio of the kit's 2.507 ns for the standard cells' inputs at slow; a pin
# whose Liberty limit is lower keeps its own, since a design limit only tightens a pin's limit.
set slew_limit 2.507
set_max_transition [expr {$slew_ratio * $slew_limit}] [current_design]
set marked [dict create]
set listed 0
foreach item [slew_branch_violators] {
  lassign $item pin_name limit slew
  incr listed
  if {[string match pad_* $pin_name] || [get_ports -quiet $pin_name] ne ""} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    utl::error FLW 940 "slew branches: no pin $pin_name"
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} {
    continue
  }
  dict lappend marked [$net getName] [list $db_pin $slew]
}
utl::report "ECO: slew branches: $listed pins over [format %.3f [expr {$slew_ratio * $slew_limit}]] ns\
  at the design limit, on [dict size $marked] nets that a core cell or a lane drives"

# Boxes that a buffer may not take
set keep_out {}
foreach inst [$slew_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$slew_block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set slew_core [$slew_block getCoreArea]
proc slew_branch_free {x y} {
  set core $::slew_core
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

set ::slew_buffers 0
set dbu [$slew_block getDbUnitsPerMicron]
dict for {net_name items} $marked {
  set net [$slew_block findNet $net_name]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] - x0 y0
  # Centroid of the marked input pins; a marked driver alone marks its farthest loads
  set worst 0.0
  set sum_x 0
  set sum_y 0
  set count 0
  foreach item $items {
    lassign $item db_pin slew
    set worst [expr {max($worst, $slew)}]
    if {$db_pin eq $driver} {
      continue
    }
    lassign [$db_pin getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$count == 0} {
    set far 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $x0) + abs($y - $y0) > $far / 2} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::warn FLW 941 "slew branches: net $net_name has no load to buffer, left as it is"
    continue
  }
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  set branch {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $cx) + abs($y - $cy) < abs($x - $x0) + abs($y - $y0)} {
      lappend branch $iterm
    }
  }
  if {![llength $branch]} {
    utl::warn FLW 942 "slew branches: net $net_name has no load nearer its far pins than its driver, left as it is"
    continue
  }
  # Half-way point on the guides
  set best ""
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![slew_branch_free $gx $gy]} {
      continue
    }
    set cost [expr {max(abs($gx - $x0) + abs($gy - $y0), abs($gx - $cx) + abs($gy - $cy))}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $gx $gy]
    }
  }
  if {$best eq ""} {
    set best [list 0 [expr {($x0 + $cx) / 2}] [expr {($y0 + $cy) / 2}]]
  }
  lassign $best - bx by
  set name $::env(ECO_NAME_PREFIX)slewbuf_[incr ::slew_buffers]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [sta_pin_of $driver]] \
    -load_pins [lmap iterm $branch {sta_pin_of $iterm}] \
    -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  lappend twin_nets $net
  utl::report [format "ECO: %s on %s at (%.1f, %.1f) um, %d of %d loads, driver at (%.1f, %.1f) um,\
    far pins' centroid at (%.1f, %.1f) um, worst %.3f ns" $name $net_name [expr {double($bx) / $dbu}] \
    [expr {double($by) / $dbu}] [llength $branch] [llength $loads] [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $worst]
}
utl::report "ECO: slew branches: $::slew_buffers buffers"

# Back to the Liberty limits for the rest of the session and its closing check
set_max_transition 1000.0 [current_design]
