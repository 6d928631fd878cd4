# Four chains through the top's scan flops and the lanes' own chains
# Chain k runs from SCAN_IN[k] through a top segment, then through lane k's chain, then through
# a second top segment to the gate ahead of SCAN_OUT[k], so each chain carries one lane. The
# top's flops are ordered by location and cut into eight segments of about equal length.
source $::env(COMMON_FLOW)/scan.tcl

set block [ord::get_db_block]
set chains 4

proc pin_net {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "Scan: no instance $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_$pin_name"]
    $pin connect $net
  }
  return $net
}

# Move an input pin off its tie cell onto a chain net, and drop the tie once it drives nothing
proc attach {pin net} {
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $pin connect $net
}

set enable_net [pin_net pad_SCAN_EN p2c]

# Order and segments
# A synchronizer's first stage stays right ahead of its second, so no segment ends on it.
set groups [scan::groups [scan::all_flops]]
set successor {}
foreach group $groups {
  foreach this [lrange $group 0 end-1] next [lrange $group 1 end] {
    dict set successor $this $next
  }
}
set order [scan::order $groups [expr {40 * [$block getDbUnitsPerMicron]}]]
# Falling-edge flops
# The SPI front end's MISO register shifts on the falling edge: its clock pins hang on an
# inverter. Its flops are taken out of the order and put back together where the first of them
# stood, so that the chain changes from the rising to the falling edge once. A lockup latch
# (below) goes where it does.
proc on_falling_edge {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
}
set falling {}
set rising {}
foreach flop $order {
  if {[on_falling_edge $flop]} {
    lappend falling $flop
  } else {
    lappend rising $flop
  }
}
if {[llength $falling]} {
  set first [lsearch -exact $order [lindex $falling 0]]
  set order [concat [lrange $rising 0 [expr {$first - 1}]] $falling [lrange $rising $first end]]
}
utl::report "Scan: [llength $falling] falling-edge flops kept together"

set segments {}
set start 0
for {set index 1} {$index <= 2 * $chains} {incr index} {
  set cut [expr {$index == 2 * $chains ? [llength $order] : ($index * [llength $order]) / (2 * $chains)}]
  while {$cut < [llength $order] && [dict exists $successor [lindex $order [expr {$cut - 1}]]]
         && [dict get $successor [lindex $order [expr {$cut - 1}]]] eq [lindex $order $cut]} {
    incr cut
  }
  lappend segments [lrange $order $start [expr {$cut - 1}]]
  set start $cut
}

# Lanes by name, in chain order
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]

# Links at the lanes
# The top flop ahead of lane k's scan_in and the one after its scan_out are two of lane k's S1
# flops on the ungated clock. They then hang on the lane's port register tree (lane_clock.tcl),
# and the scan links keep the skew of the lane's other port pins. Left to the location order, a
# link landed on an LMS weight register behind its clock gate, 0.5 ns later than the lane.
set clock_root [[[$block findInst pad_CLK] findITerm p2c] getNet]
foreach lane $lanes chain {0 1 2 3} {
  set index [regsub -all {[^0-9]} [lindex [split [$lane getName] .] 1] ""]
  set links {}
  foreach flop $order {
    if {[regexp "gen_lane\\\\?\\\[${index}\\\\?\\\]\\.u_station/" [$flop getName]] &&
        [[$flop findITerm CLK] getNet] eq $clock_root && ![dict exists $successor $flop]} {
      lappend links $flop
      if {[llength $links] == 2} {
        break
      }
    }
  }
  if {[llength $links] != 2} {
    utl::error FLW 932 "Scan: lane $index has no two S1 flops on the ungated clock for its links"
  }
  foreach segment_index {0 1} {
    set position [expr {2 * $chain + $segment_index}]
    set segment [lindex $segments $position]
    set flop [lindex $links $segment_index]
    foreach other_index [lsearch -all -exact [lmap item $segments {expr {[lsearch -exact $item $flop] >= 0}}] 1] {
      lset segments $other_index [lsearch -all -inline -not -exact [lindex $segments $other_index] $flop]
    }
    set segment [lindex $segments $position]
    if {$segment_index == 0} {
      lset segments $position [concat $segment [list $flop]]
    } else {
      lset segments $position [concat [list $flop] $segment]
    }
  }
  utl::report "Scan: lane $index links through [[lindex $links 0] getName] and [[lindex $links 1] getName]"
}

# Lockup latch
# Where a rising-edge flop (or a lane, whose chain shifts on the rising edge) feeds a
# falling-edge flop, the falling-edge flop would take the new bit half a cycle later, in the
# same cycle, and the chain would shift one cycle short. A latch that is open while the rising
# element's clock is low holds the old bit through the high phase. Its reset is tied inactive.
# The flow sources this file inside a procedure, so what the procedure below shares is global.
set ::lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set ::tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set ::lockups 0
proc lockup {net clock_net flop} {
  global lockup_master tie_master lockups
  set block [ord::get_db_block]
  set name scan_lockup_$lockups
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect $clock_net
  set q_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $q_net
  set group [$flop getGroup]
  if {$group ne "NULL"} {
    $group addInst $latch
    $group addInst $tie
  }
  utl::report "Scan: lockup latch $name ahead of [$flop getName]"
  incr lockups
  return $q_net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set net [pin_net pad_SCAN_IN_$chain p2c]
  set length 0
  set previous_clock ""
  set previous_falling 0
  foreach segment [lrange $segments [expr {2 * $chain}] [expr {2 * $chain + 1}]] lane [list [lindex $lanes $chain] {}] {
    foreach flop $segment {
      set falling [on_falling_edge $flop]
      if {$falling && !$previous_falling && $previous_clock ne ""} {
        set net [lockup $net $previous_clock $flop]
      }
      set previous_clock [[$flop findITerm CLK] getNet]
      set previous_falling $falling
      [$flop findITerm SCE] connect $enable_net
      attach [$flop findITerm SCD] $net
      set q_pin [$flop findITerm Q]
      if {[$q_pin getNet] eq "NULL"} {
        $q_pin connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
      }
      set net [$q_pin getNet]
      incr length
    }
    if {$lane ne ""} {
      if {$previous_falling} {
        utl::error FLW 931 "Scan: a falling-edge flop feeds [$lane getName], which needs a lockup of its own"
      }
      attach [$lane findITerm scan_in] $net
      set net [pin_net [$lane getName] scan_out]
      set previous_clock [[$lane findITerm clk] getNet]
      set previous_falling 0
      utl::report "Scan: chain $chain passes [$lane getName]"
    }
  }
  attach [[$block findInst u_scan_out_gate_$chain] findITerm A] $net
  utl::report "Scan: chain $chain from SCAN_IN\[$chain\] to SCAN_OUT\[$chain\] through $length top flops"
}
utl::report "Scan: $::lockups lockup latches"
