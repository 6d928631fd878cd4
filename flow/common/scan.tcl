# Scan flop swap and chain stitching on the database

namespace eval scan {
  variable twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

# Replace every flop by its scan twin under the same name, with the same connections. The scan
# pins stay open until the chain is stitched. scan_replace is not used because it crashes on
# this platform once the grid exists, and the swap is all we need from it.
proc scan::swap_flops {} {
  variable twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    incr swapped
  }

  utl::report "Scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc scan::is_scan_flop {inst} {
  variable twins
  return [expr {[[$inst getMaster] getName] in [dict values $twins]}]
}

proc scan::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The net that an input port drives, past the input buffer that the flow may have put there
proc scan::port_net {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port_name]
    $port connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm X] getNet]
  }
  return $net
}

proc scan::location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::port_location {port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose Q drives nothing but the D pin of one other flop is kept right ahead of that flop
# in the chain. A synchronizer's first stage then feeds only its second stage, in shift as in
# function, and no chain can end on it.
proc scan::groups {flops} {
  set next {}
  set has_previous {}
  foreach flop $flops {
    set q_net [[$flop findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [is_scan_flop $other] && $other ne $flop
        && ![dict exists $has_previous $other]} {
      dict set next $flop $other
      dict set has_previous $other 1
    }
  }

  set groups {}
  set seen {}
  foreach flop $flops {
    if {[dict exists $has_previous $flop]} {
      continue
    }
    set group {}
    while {1} {
      lappend group $flop
      dict set seen $flop 1
      if {![dict exists $next $flop] || [dict exists $seen [dict get $next $flop]]} {
        break
      }
      set flop [dict get $next $flop]
    }
    lappend groups $group
  }

  # Rings of such flops have no head: cut each one anywhere
  foreach flop $flops {
    if {[dict exists $seen $flop]} {
      continue
    }
    set group {}
    while {![dict exists $seen $flop]} {
      lappend group $flop
      dict set seen $flop 1
      set flop [dict get $next $flop]
    }
    lappend groups $group
  }
  return $groups
}

# Chain order by location. The chain leaves the scan input, runs westwards through the southern
# half of the flops in upright columns, turns, and comes back eastwards through the northern half,
# so that it ends near the east edge again.
proc scan::order {groups column_width} {
  set placed {}
  foreach group $groups {
    lassign [location [lindex $group 0]] x y
    lappend placed [list $x $y $group]
  }
  set ys [lsort -integer [lmap item $placed {lindex $item 1}]]
  set split [lindex $ys [expr {[llength $ys] / 2}]]

  set south {}
  set north {}
  foreach item $placed {
    lassign $item x y group
    set column [expr {$x / $column_width}]
    if {$y < $split} {
      dict lappend south $column $item
    } else {
      dict lappend north $column $item
    }
  }

  set order {}
  set upwards 1
  foreach column [lsort -integer -decreasing [dict keys $south]] {
    set items [lsort -integer -index 1 [dict get $south $column]]
    if {!$upwards} {
      set items [lreverse $items]
    }
    lappend order {*}$items
    set upwards [expr {!$upwards}]
  }

  # The last northern column runs downwards, towards the split
  set columns [lsort -integer [dict keys $north]]
  set upwards [expr {[llength $columns] % 2 == 0}]
  foreach column $columns {
    set items [lsort -integer -index 1 [dict get $north $column]]
    if {!$upwards} {
      set items [lreverse $items]
    }
    lappend order {*}$items
    set upwards [expr {!$upwards}]
  }

  set chain {}
  foreach item $order {
    lappend chain {*}[lindex $item 2]
  }
  return $chain
}

# Stitch one chain through the given flops, from scan_in to scan_out, with scan_en on every
# scan enable pin. scan_out may be tied off in the netlist: its tie cell is removed.
proc scan::stitch {flops scan_in scan_out scan_en {column_width_um 40}} {
  set block [ord::get_db_block]
  set column_width [expr {int($column_width_um * [$block getDbUnitsPerMicron])}]

  set chain [order [groups $flops] $column_width]

  set enable_net [port_net $scan_en]
  set previous_net [port_net $scan_in]
  foreach flop $chain {
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm SCD] connect $previous_net
    set q_pin [$flop findITerm Q]
    if {[$q_pin getNet] eq "NULL"} {
      $q_pin connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set previous_net [$q_pin getNet]
  }

  set port [$block findBTerm $scan_out]
  set old_net [$port getNet]
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      utl::error FLW 901 "Scan: $scan_out is driven by [$inst getName], not by a tie cell"
    }
  }
  $port connect $previous_net
  set loads 0
  foreach iterm [$old_net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }

  utl::report "Scan: chain $scan_in -> $scan_out through [llength $chain] flops"
  return $chain
}

proc scan::all_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}
