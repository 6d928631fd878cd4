# Read registers at the SRAM pins
# Every SRAM output pin feeds one register with no logic in between. The code memory's read
# leaves about 1.5 ns of the period for wire and setup, and its pins are spread over 784 um, so
# global placement alone leaves some registers hundreds of um from their pins. Each register is
# put on the two rows next to the halo, under its own pin, and held there during global
# placement. POST_GLOBAL_PLACE_TCL frees them again for repair and legalization.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# The flow drops MACRO_PLACE_HALO after the floorplan, so the lane keeps its own copy
set halo [expr {round($::env(LANE_HALO_UM) * $micron)}]

proc read_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      lappend loads $other
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} {
    return ""
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} {
    return ""
  }
  return [$load getInst]
}

set held 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$macro getBBox]

  # The two rows just outside the halo on the side that the pins face
  set pin_y {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pin_y [[$iterm getBBox] yMin]
    }
  }
  set facing_south [expr {[tcl::mathfunc::min {*}$pin_y] < ([$box yMin] + [$box yMax]) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$facing_south && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - $halo - [$row_box yMax]}] $row]
    } elseif {!$facing_south && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax] - $halo}] $row]
    }
  }
  set rows [lmap item [lrange [lsort -integer -index 0 $rows] 0 1] {lindex $item 1}]
  if {[llength $rows] != 2} {
    utl::error FLW 920 "Read registers: no two rows beside [$macro getName]"
  }

  # Sites taken so far on each row, as a sorted list of {start end}
  set taken [dict create [lindex $rows 0] {} [lindex $rows 1] {}]
  # Pins from west to east, alternating between the two rows
  set outputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [list [[$iterm getBBox] xMin] $iterm]
    }
  }
  set index 0
  foreach item [lsort -integer -index 0 $outputs] {
    set iterm [lindex $item 1]
    set register [read_register $iterm]
    if {$register eq ""} {
      continue
    }
    set row [lindex $rows [expr {$index % 2}]]
    incr index
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set width [[$register getMaster] getWidth]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
    set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $width))}]
    foreach span [dict get $taken $row] {
      lassign $span start end
      if {$x < $end && $x + $width > $start} {
        set x $end
      }
    }
    if {$x + $width > [$row_box xMax]} {
      utl::error FLW 921 "Read registers: no room for [$register getName] beside [$macro getName]"
    }
    dict lappend taken $row [list $x [expr {$x + $width}]]
    dict set taken $row [lsort -integer -index 0 [dict get $taken $row]]
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    incr held
  }
}
utl::report "Read registers: $held held beside their SRAM pins"
