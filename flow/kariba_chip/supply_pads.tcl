# Core ring to every core supply pad (POST_PDN_TCL)
# pdngen's own pad connection lands wherever the pad ring's rails cross the ring, and on the
# north and south edges not at all, because the pads' TopMetal1 obstruction keeps the ring's
# upright layer out. Each core supply pad here gets its own strap from the TopMetal2 rail pin on
# its core side to its own ring. On the east and west edges that is one TopMetal2 strap across
# both ring sides (TopMetal1). On the north and south edges the ring sides are TopMetal2, so a
# pad of the inner ring's net drops to TopMetal1 just outside the pad and passes under the outer
# ring. Each strap keeps clear of the other net's shapes and gets its own TopVia2 arrays. It
# meets the pad's pin on the pin's own layer, so no via is put inside a pad.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set metal_tm1 [$tech findLayer TopMetal1]
set metal_tm2 [$tech findLayer TopMetal2]
set clearance [expr {round(3.0 * $dbu)}]
set core [$block getCoreArea]

# Largest part of the span lo..hi that no blocking interval touches
proc free_span {lo hi blocked} {
  set spans [list [list $lo $hi]]
  foreach interval $blocked {
    lassign $interval b0 b1
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$b1 <= $s0 || $b0 >= $s1} {
        lappend next $span
        continue
      }
      if {$b0 > $s0} {
        lappend next [list $s0 $b0]
      }
      if {$b1 < $s1} {
        lappend next [list $b1 $s1]
      }
    }
    set spans $next
  }
  set best {}
  foreach span $spans {
    if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  return $best
}

# Other nets' special wires on a layer that meet a box, as intervals along one axis
proc blockers {layer net box axis clearance} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach other [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    if {$other eq $net} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {[$wire xMax] + $clearance <= $x0 || [$wire xMin] - $clearance >= $x1 ||
            [$wire yMax] + $clearance <= $y0 || [$wire yMin] - $clearance >= $y1} {
          continue
        }
        if {$axis eq "x"} {
          lappend found [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        } else {
          lappend found [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        }
      }
    }
  }
  return $found
}

# The ring side of a net that faces a pad edge
proc ring_side {net side} {
  set best ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} {
        continue
      }
      set horizontal [expr {[$wire getDX] > [$wire getDY]}]
      if {$side in {south north} && !$horizontal || $side in {east west} && $horizontal} {
        continue
      }
      switch $side {
        south { set key [expr {-[$wire yMin]}] }
        north { set key [$wire yMin] }
        west { set key [expr {-[$wire xMin]}] }
        east { set key [$wire xMin] }
      }
      if {$best eq "" || $key > [lindex $best 0]} {
        set best [list $key $wire]
      }
    }
  }
  return [lindex $best 1]
}

# A master's box as placed, by the instance's orientation
proc placed_box {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set corners {}
  foreach point [list [list $x0 $y0] [list $x1 $y1] [list 0 0] [list [$master getWidth] [$master getHeight]]] {
    lassign $point x y
    switch [$inst getOrient] {
      R0 { lappend corners [list $x $y] }
      R90 { lappend corners [list [expr {-$y}] $x] }
      R180 { lappend corners [list [expr {-$x}] [expr {-$y}]] }
      R270 { lappend corners [list $y [expr {-$x}]] }
      MX { lappend corners [list $x [expr {-$y}]] }
      MY { lappend corners [list [expr {-$x}] $y] }
      MXR90 { lappend corners [list $y $x] }
      MYR90 { lappend corners [list [expr {-$y}] [expr {-$x}]] }
    }
  }
  lassign $corners a b c d
  set dx [expr {[[$inst getBBox] xMin] - min([lindex $c 0], [lindex $d 0])}]
  set dy [expr {[[$inst getBBox] yMin] - min([lindex $c 1], [lindex $d 1])}]
  return [list [expr {min([lindex $a 0], [lindex $b 0]) + $dx}] [expr {min([lindex $a 1], [lindex $b 1]) + $dy}] \
    [expr {max([lindex $a 0], [lindex $b 0]) + $dx}] [expr {max([lindex $a 1], [lindex $b 1]) + $dy}]]
}

proc add_strap {net layer x0 y0 x1 y1} {
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  return [list $layer $x0 $y0 $x1 $y1]
}

# A TopVia2 array filling the overlap of two shapes, with the parameters of the grid's own
# TopMetal1 to TopMetal2 vias (0.9 um cuts at 1.96 um, 1.33 um enclosure)
proc add_via {net x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set template ""
  foreach via [$block getVias] {
    if {[$via hasParams] && [[[$via getViaParams] getCutLayer] getName] eq "TopVia2"} {
      set template $via
      break
    }
  }
  if {$template eq ""} {
    utl::error FLW 934 "supply pads: the grid has no TopVia2 array to copy"
  }
  set params [$template getViaParams]
  set cut [$params getXCutSize]
  set space [$params getXCutSpacing]
  set enclosure 1330
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    utl::error FLW 935 "supply pads: overlap at ($x0 $y0) is too small for a TopVia2"
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  # The grid's own vias inside the overlap (a strap of the core grid ending on the ring) go, since
  # two cut arrays on different pitches would break the cut spacing, and the new array joins
  # those straps too.
  set margin [expr {$cut + $space}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire xMax] > $x0 - $margin && [$wire xMin] < $x1 + $margin &&
          [$wire yMax] > $y0 - $margin && [$wire yMin] < $y1 + $margin &&
          [$wire getTechLayer] eq "NULL" && [string match via6_7_* [[$wire getBlockVia] getName]]} {
        odb::dbSBox_destroy $wire
      }
    }
  }

  set name "supply_pad_via_${columns}_${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$template getViaGenerateRule]
    $via setViaParams $params
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 20 * 10}] [expr {($y0 + $y1) / 20 * 10}] STRIPE
  return [expr {$columns * $rows}]
}

proc overlap {a b} {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] \
    [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  return [expr {$x1 > $x0 && $y1 > $y0 ? $box : ""}]
}

set connected 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set pin_name [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [[$inst findITerm $pin_name] getNet]
  set pad [$inst getBBox]

  # Side of the die, from the pad's place against the core
  if {[$pad yMax] <= [$core yMin]} {
    set side south
  } elseif {[$pad yMin] >= [$core yMax]} {
    set side north
  } elseif {[$pad xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }

  # The rail pin that can be reached from the core side: the pin on TopMetal1 or TopMetal2 whose
  # core-side edge is clear of the pad's obstruction on that layer (TopMetal2 for the VDD pad,
  # TopMetal1 for the VSS pad). The core side is the master's top edge.
  set master [$inst getMaster]
  set rail ""
  foreach layer [list $metal_tm2 $metal_tm1] {
    set obstruction_top 0
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        set obstruction_top [expr {max($obstruction_top, [$obstruction yMax])}]
      }
    }
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $layer && [$geometry yMax] >= $obstruction_top && $rail eq ""} {
          set rail [list $layer [placed_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] \
            [$geometry yMax]]]
        }
      }
    }
  }
  if {$rail eq ""} {
    utl::error FLW 930 "supply pads: [$inst getName] has no rail pin $pin_name open to the core side"
  }
  lassign $rail rail_layer rail_box
  lassign $rail_box rail_x0 rail_y0 rail_x1 rail_y1
  set own [ring_side $net $side]
  set other_net [$block findNet [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]]
  set other [ring_side $other_net $side]
  if {$own eq "" || $other eq ""} {
    utl::error FLW 931 "supply pads: no ring side on the $side edge for [$inst getName]"
  }
  set ring_layer [$own getTechLayer]
  set cross_layer [expr {$ring_layer eq $metal_tm1 ? $metal_tm2 : $metal_tm1}]

  # Along the strap (a) and across it (b), with the pad's side of the ring at the high end of a
  if {$side in {east west}} {
    set sign [expr {$side eq "east" ? 1 : -1}]
    set a_own_far [expr {$side eq "east" ? [$own xMin] : [$own xMax]}]
    set a_other_near [expr {$side eq "east" ? [$other xMax] : [$other xMin]}]
    set a_rail [expr {$side eq "east" ? $rail_x1 : $rail_x0}]
    set a_pad_edge [expr {$side eq "east" ? [$pad xMin] : [$pad xMax]}]
    set b0 $rail_y0
    set b1 $rail_y1
    set axis y
  } else {
    set sign [expr {$side eq "north" ? 1 : -1}]
    set a_own_far [expr {$side eq "north" ? [$own yMin] : [$own yMax]}]
    set a_other_near [expr {$side eq "north" ? [$other yMax] : [$other yMin]}]
    set a_rail [expr {$side eq "north" ? $rail_y1 : $rail_y0}]
    set a_pad_edge [expr {$side eq "north" ? [$pad yMin] : [$pad yMax]}]
    set b0 $rail_x0
    set b1 $rail_x1
    set axis x
  }
  set outer [expr {$sign * ([$own xMin] + [$own yMin]) > $sign * ([$other xMin] + [$other yMin])}]

  # Pieces as {layer a_from a_to}: one straight piece where the rail's layer may cross the other
  # ring side (it differs from the ring's layer, or the own side is the outer one), otherwise the
  # rail's layer from the pin to just outside the pad and the other layer from there inward
  set step [expr {round(2.0 * $dbu)}]
  if {$rail_layer ne $ring_layer || $outer} {
    set pieces [list [list $rail_layer $a_own_far $a_rail]]
  } else {
    set turn [expr {$a_other_near + $sign * $clearance}]
    set pieces [list [list $rail_layer $turn $a_rail] \
      [list $cross_layer $a_own_far [expr {$a_pad_edge + $sign * $step * 4}]]]
  }
  set blocked {}
  foreach piece $pieces {
    lassign $piece layer from to
    set lo [expr {min($from, $to)}]
    set hi [expr {max($from, $to)}]
    set box [expr {$axis eq "y" ? [list $lo $b0 $hi $b1] : [list $b0 $lo $b1 $hi]}]
    set blocked [concat $blocked [blockers $layer $net $box $axis $clearance]]
  }
  set span [free_span $b0 $b1 $blocked]
  if {$span eq "" || [lindex $span 1] - [lindex $span 0] < 10 * $step} {
    utl::error FLW 932 "supply pads: no free span for [$inst getName]"
  }
  lassign $span s0 s1

  # Slits: TopMetal1 and TopMetal2 wider than 30 um need them (Slt.c), so the strap is laid as
  # parallel strips of at most 28 um with 3 um between them, each with its own vias.
  set slit [expr {round(3.0 * $dbu)}]
  set strips [expr {int(ceil(($s1 - $s0 + $slit) / double(round(28.0 * $dbu) + $slit)))}]
  # Widths stay on a 10 nm grid, so that the strips' edges and the via arrays' centres keep to
  # the kit's 5 nm drawing grid.
  set strip_width [expr {((($s1 - $s0) - ($strips - 1) * $slit) / $strips) / 10 * 10}]
  set cuts 0
  set ring [list $ring_layer [$own xMin] [$own yMin] [$own xMax] [$own yMax]]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set t0 [expr {($s0 + 9) / 10 * 10 + $strip * ($strip_width + $slit)}]
    set t1 [expr {$t0 + $strip_width}]
    set straps {}
    foreach piece $pieces {
      lassign $piece layer from to
      set lo [expr {min($from, $to)}]
      set hi [expr {max($from, $to)}]
      if {$axis eq "y"} {
        lappend straps [add_strap $net $layer $lo $t0 $hi $t1]
      } else {
        lappend straps [add_strap $net $layer $t0 $lo $t1 $hi]
      }
    }

    # Vias to the ring side and between the two pieces
    foreach strap $straps {
      if {[lindex $strap 0] ne $ring_layer} {
        set box [overlap $strap $ring]
        if {$box eq ""} {
          utl::error FLW 936 "supply pads: the strap of [$inst getName] misses its ring side"
        }
        incr cuts [add_via $net {*}$box]
      }
    }
    if {[llength $straps] == 2} {
      set box [overlap {*}$straps]
      if {$box eq ""} {
        utl::error FLW 937 "supply pads: the two pieces of [$inst getName] do not meet"
      }
      incr cuts [add_via $net {*}$box]
    }
  }
  incr connected
  utl::report [format "supply pads: %s (%s) joined to its ring on the %s edge by %d piece(s), %d strips over %.1f um, %d cuts" \
    [$inst getName] [$net getName] $side [llength $pieces] $strips [expr {($s1 - $s0) / double($dbu)}] $cuts]
}
if {$connected != 8} {
  utl::error FLW 933 "supply pads: $connected core supply pads joined, expected 8"
}

