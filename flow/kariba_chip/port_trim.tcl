# Port-register groups trimmed to the lanes on the routed chip (sourced by eco.tcl, modes ports
# and ports_again)
#
# lane_clock.tcl balances each lane's port-register group against the lane's port registers on
# placement parasitics, and takes the lane's clk pin plus a fixed 1.54 ns for the lane side. The
# routed chip of the derivative's clean run of b463eb9 showed both to be late at the slow corner:
#   - the long unbuffered wires of the trunk and of each lane buffer's input were estimated at
#     0.16 and 0.13 ns, and came to 0.08 and 0.04 ns once routed; with the input slews that they
#     left, each lane's clk pin arrived 1.34 to 1.41 ns on the estimate and 1.08 to 1.10 routed;
#   - the lane's port registers lie 1.37 ns behind its clk pin in the flat netlist, not 1.54.
# Each group's registers were then 0.05 to 0.39 ns later than the lane's registers across the
# pins at the slow corner, and within 0.11 ns of them at the fast corner, so that lane 0 failed
# the port-register skew bound at slow.
#
# Here each group's chain ahead of its root (the lead stages, clkbuf_port_N_lead_*) is made
# shorter or longer by whole stages. The offsets come from the flat timing of this session's
# input database (scripts/port_skew.tcl, one report a corner, PORT_SKEW_SLOW and
# PORT_SKEW_FAST): for every lane pin with a register on each side, the top register's clock
# arrival less the lane register's. A stage's delay at each corner is the sg13g2_buf_8 delay
# that the timer gives for the group's first lead stage on this session's parasitics. The count
# chosen makes the largest offset left, over both corners and every pair of the group, as small
# as it can be; a change smaller than 0.01 ns is not made.
#
# Appends the nets that it changes to twin_nets, which eco.tcl routes again.

proc port_trim_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc port_trim_stage {name x y net_in net_out} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 927 "port trim: cannot create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  return $inst
}

# A net that the trim leaves without a driver goes, with any antenna diode on it
proc port_trim_drop_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Input pins on a net
proc port_trim_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Pairs of one report: {lane_pin top_register offset_ns}
proc port_trim_pairs {path} {
  if {![file readable $path]} {
    utl::error FLW 920 "port trim: no port-skew report $path"
  }
  set stream [open $path]
  set pairs {}
  set table 0
  while {[gets $stream line] >= 0} {
    if {[string match "pin *launch_ns*" $line]} {
      set table 1
      continue
    }
    if {!$table} {
      continue
    }
    if {[string trim $line] eq ""} {
      break
    }
    if {[llength $line] != 7 || [lindex $line 5] ne "->"} {
      utl::error FLW 921 "port trim: unparsed line in $path: $line"
    }
    lassign $line pin launch_ns capture_ns skew_ns launch - capture
    set lane [lindex [split $pin /] 0]
    if {[string first "$lane/" $launch] == 0} {
      # Out of the lane: the top register captures
      set top $capture
      set offset [expr {$capture_ns - $launch_ns}]
    } elseif {[string first "$lane/" $capture] == 0} {
      set top $launch
      set offset [expr {$launch_ns - $capture_ns}]
    } else {
      utl::error FLW 922 "port trim: neither register of $pin lies in $lane: $line"
    }
    lappend pairs [list $pin [string range $top 0 [expr {[string last / $top] - 1}]] $offset]
  }
  close $stream
  if {![llength $pairs]} {
    utl::error FLW 923 "port trim: no register pair in $path"
  }
  return $pairs
}

# Group of a top register and its clock gate: the index N of the first clknet_port_N_* net up its
# clock path, and the first sg13g2_slgcp_* below that net's driver (real or with its enable tied)
proc port_trim_group {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 924 "port trim: no instance $name"
  }
  set gate ""
  set group ""
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 12} {incr depth} {
    if {$group eq "" && [regexp {^clknet_port_([0-9]+)_} [$net getName] - index]} {
      set group $index
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
      set gate [[$driver getInst] getName]
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$group eq ""} {
    return ""
  }
  return [list $group $gate]
}

# Lead stages of a group, from the trunk side
proc port_trim_leads {index} {
  set leads {}
  set block [ord::get_db_block]
  for {set stage 0} {[set inst [$block findInst clkbuf_port_${index}_lead_$stage]] ne "NULL"} {incr stage} {
    lappend leads $inst
  }
  return $leads
}

# Rise delay of one buffer at one corner, from the timer's delay calculation
proc port_trim_stage_delay {inst corner} {
  set name [$inst getName]
  sta::redirect_string_begin
  set failed [catch {
    report_dcalc -corner $corner -from [get_pins $name/A] -to [get_pins $name/X] -digits 4
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    utl::error FLW 928 "port trim: report_dcalc for $name at $corner: $message"
  }
  set start [string first "A ^ -> X ^" $text]
  if {$start < 0 || ![regexp {Delay = ([0-9]+[.][0-9]+)} [string range $text $start end] - delay]} {
    utl::error FLW 925 "port trim: no rise delay for $name at $corner"
  }
  return $delay
}

# Largest offset of a gate's pairs, {corner offset ...}, with k lead stages fewer and a stages
# ahead of the gate
proc port_trim_cost {items k a step} {
  set worst 0.0
  foreach {corner offset} $items {
    set worst [expr {max($worst, abs($offset - ($k - $a) * [dict get $step $corner]))}]
  }
  return $worst
}

# Stages ahead of a gate's CLK pin, at the gate. The second session (mode ports_again) names its
# stages apart from the first one's, which it finds in place.
proc port_trim_gate_stages {group index gate count} {
  set tag [expr {$::mode eq "ports" ? "trim" : "trim_again"}]
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set touched [list $net]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set out [port_trim_net clknet_port_${group}_${tag}_${index}_$stage]
    port_trim_stage clkbuf_port_${group}_${tag}_${index}_$stage $x $y $net $out
    set net $out
    lappend touched $net
  }
  $pin disconnect
  $pin connect $net
  return $touched
}

# Gate stages are added only where the chain alone leaves a pair more than two thirds of the
# bound from its lane
set gate_threshold 0.2
set corners {slow fast}
set reports [dict create slow $::env(PORT_SKEW_SLOW) fast $::env(PORT_SKEW_FAST)]
set offsets [dict create]
foreach corner $corners {
  foreach pair [port_trim_pairs [dict get $reports $corner]] {
    lassign $pair pin top offset
    set found [port_trim_group $top]
    if {$found eq ""} {
      utl::report "ECO: port trim: $top across $pin is in no port group, left as it is"
      continue
    }
    lassign $found group gate
    dict lappend offsets $group $gate $corner $offset
  }
}

foreach group [lsort -integer [dict keys $offsets]] {
  set leads [port_trim_leads $group]
  if {![llength $leads]} {
    utl::error FLW 926 "port trim: port group $group has no lead stage"
  }
  set step [dict create]
  foreach corner $corners {
    dict set step $corner [port_trim_stage_delay [lindex $leads 0] $corner]
  }
  # Items of each gate of the group
  set gates [dict create]
  set all {}
  foreach {gate corner offset} [dict get $offsets $group] {
    dict lappend gates $gate $corner $offset
    lappend all $corner $offset
  }
  # The chain alone: k lead stages fewer (k < 0 adds stages)
  set best ""
  for {set k -3} {$k <= [llength $leads]} {incr k} {
    set worst [port_trim_cost $all $k 0 $step]
    if {$best eq "" || $worst < [lindex $best 1] - 1e-9 ||
        ($worst < [lindex $best 1] + 1e-9 && abs($k) < abs([lindex $best 0]))} {
      set best [list $k $worst]
    }
  }
  set now [port_trim_cost $all 0 0 $step]
  lassign $best k after
  set added [dict create]
  # With gate stages: for each k, each gate takes the count that suits it best
  if {$after > $gate_threshold} {
    set best ""
    for {set k2 -3} {$k2 <= [llength $leads]} {incr k2} {
      set worst 0.0
      set counts [dict create]
      dict for {gate items} $gates {
        set gate_best ""
        for {set a 0} {$a <= 8} {incr a} {
          if {$a > 0 && $gate eq ""} {
            break
          }
          set cost [port_trim_cost $items $k2 $a $step]
          if {$gate_best eq "" || $cost < [lindex $gate_best 1] - 0.005} {
            set gate_best [list $a $cost]
          }
        }
        dict set counts $gate [lindex $gate_best 0]
        set worst [expr {max($worst, [lindex $gate_best 1])}]
      }
      set changes [expr {abs($k2) + [tcl::mathop::+ 0 {*}[dict values $counts]]}]
      if {$best eq "" || $worst < [lindex $best 1] - 0.005 ||
          ($worst < [lindex $best 1] + 0.005 && $changes < [lindex $best 3])} {
        set best [list $k2 $worst $counts $changes]
      }
    }
    lassign $best k after counts -
    dict for {gate count} $counts {
      if {$count > 0} {
        dict set added $gate $count
      }
    }
  }
  if {$now - $after < 0.01} {
    set k 0
    set after $now
    set added [dict create]
  }
  set gate_text "no gate stages"
  if {[dict size $added]} {
    set gate_text "gate stages [join [lmap {g c} $added {string cat $g : $c}] {, }]"
  }
  utl::report [format "ECO: port group %s: %d lead stages, %d gates, stage %.3f ns slow and %.3f ns\
    fast, largest offset %.3f ns, %d stages fewer, %s, %.3f ns expected" $group [llength $leads] \
    [dict size $gates] [dict get $step slow] [dict get $step fast] $now $k $gate_text $after]
  set gate_index 0
  dict for {gate count} $added {
    foreach net [port_trim_gate_stages $group $gate_index $gate $count] {
      lappend twin_nets $net
    }
    incr gate_index
  }
  if {$k > 0} {
    # The last k stages go: the root's chain input takes the net ahead of them
    set first [lindex $leads end-[expr {$k - 1}]]
    set net_in [[$first findITerm A] getNet]
    set last_out [[[lindex $leads end] findITerm X] getNet]
    set sinks [port_trim_sinks $last_out]
    foreach inst [lrange $leads end-[expr {$k - 1}] end] {
      set out [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && $out ne $last_out} {
        port_trim_drop_net $out
      }
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net_in
    }
    port_trim_drop_net $last_out
    lappend twin_nets $net_in
  } elseif {$k < 0} {
    # Stages added after the last one, at its place
    set last [lindex $leads end]
    set net [[$last findITerm X] getNet]
    set sinks [port_trim_sinks $net]
    lassign [$last getLocation] x y
    set stage [llength $leads]
    for {set added 0} {$added < -$k} {incr added} {
      set out [port_trim_net clknet_port_${group}_lead_$stage]
      port_trim_stage clkbuf_port_${group}_lead_$stage $x $y $net $out
      lappend twin_nets $net
      set net $out
      incr stage
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    lappend twin_nets $net
  }
}
