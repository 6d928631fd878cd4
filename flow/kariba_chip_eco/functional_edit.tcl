# Functional edit of the released routed chip, from the patched netlist's cones (cones.py)

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_gates {}
set eco_rebuilt {}
set eco_added {}
set eco_removed {}
source $::env(ECO_CONES)

# Real sinks of a clock buffer: inputs other than the tree builder's dummy loads and diodes
proc clock_sinks {inst} {
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set sinks 0
  foreach load [$output getITerms] {
    if {![$load isOutputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"
        && ![string match clkload* [[$load getInst] getName]]} {
      incr sinks
    }
  }
  return [expr {$sinks + [llength [$output getBTerms]]}]
}

# Clock buffers that the release's tree builder left with dummy loads alone, as it balances a
# tree. They belong to the released tree and are no business of the edit: on the second trial of
# release 1.1 the sweep below took five of them (clkbuf_leaf_6_clk, clkbuf_leaf_7_clk and three
# of clk_regs), their parent nets were routed again, and the plain global route sent
# clknet_2_3_1_clk round a detour of 3.2 mm against 1.3, which put MISO's register 1.2 ns off
# the mean of the scan-shift port registers.
set release_dummy_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [$inst findITerm X] ne "NULL" && ![clock_sinks $inst]} {
    dict set release_dummy_leaves $inst 1
  }
}

# The database escapes the brackets of flattened names
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# A constant gets a tie cell of its own beside its load
proc tie_net {value load} {
  set master [$::db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set name eco_tie_[incr ::ties]
  set tie [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  lappend ::tie_loads [list $tie $load]
  lappend ::new_insts $tie
  dict set ::new_set $tie 1
  return $net
}

proc token_net {token load} {
  lassign $token kind first second
  switch $kind {
    net {
      return [new_net $first]
    }
    const {
      return [tie_net $first $load]
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error ECO 1 "port $first is not in the database"
      }
      return [$bterm getNet]
    }
    pin {
      set inst [find_inst $first]
      if {$inst eq "NULL"} {
        utl::error ECO 2 "leaf $first is not in the database"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} {
        utl::error ECO 3 "leaf $first has no pin $second"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "eco_[$inst getName]_$second"]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error ECO 4 "unknown token $token"
}

set touched {}
set new_insts {}
set new_set {}
set tie_loads {}
set ties 0
remove_fillers

# Added registers
# They keep the patched netlist's names, so that the next ECO and the equivalence check pair them
# with the RTL. Each is a scan flop like its neighbours, whatever the netlist maps it to.
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set added_insts {}
foreach entry $eco_added {
  lassign $entry name kind functional token pins
  if {[string match sg13g2_*lgcp* $kind]} {
    utl::error ECO 5 "added clock gate $name is not supported"
  }
  set inst [odb::dbInst_create $block $scan_flop [string map {[ \\[ ] \\]} $name]]
  regsub {\$_[A-Z0-9_]+_$} [$inst getName] "" output
  set output_net [$block findNet $output]
  if {$output_net ne "NULL"} {
    set output_net [odb::dbNet_create $block ${output}_eco]
  } else {
    set output_net [odb::dbNet_create $block $output]
  }
  [$inst findITerm Q] connect $output_net
  lappend added_insts $inst
  lappend new_insts $inst
  dict set new_set $inst 1
}

# New gates
set gate_insts {}
foreach entry $eco_gates {
  lassign $entry name kind pins
  set master [$db findMaster $kind]
  if {$master eq "NULL"} {
    utl::error ECO 6 "no master $kind for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend gate_insts $inst
  lappend new_insts $inst
  dict set new_set $inst 1
}
foreach entry $eco_gates inst $gate_insts {
  foreach {pin token} [lindex $entry 2] {
    set iterm [$inst findITerm $pin]
    attach $iterm [token_net $token $iterm]
  }
}

# Repeater trees
# The nets that a leaf reaches through buffers (and delay cells, where asked) carry its value.
proc repeater_tree {net cells} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp "^sg13g2_($cells)" [[$inst getMaster] getName]]
          || [string match clk* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "SIGNAL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Functional inputs of the rebuilt registers and pins
# An input that the patched netlist takes from a leaf stays where it is if it already has that
# leaf through repeaters or delay cells, so that the release's hold repair on it is kept.
set rebuilt 0
set unchanged 0
foreach entry $eco_rebuilt {
  lassign $entry name pin token
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 7 "register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [token_net $token $iterm]
  set current [$iterm getNet]
  if {$current eq $net || ([lindex $token 0] eq "pin" && $current ne "NULL"
                           && $current in [repeater_tree $net {buf_|dlygate}])} {
    incr unchanged
  } else {
    attach $iterm $net
    incr rebuilt
  }
}
foreach entry $eco_added inst $added_insts {
  lassign $entry name kind functional token
  set iterm [$inst findITerm D]
  attach $iterm [token_net $token $iterm]
}
utl::report "ECO: [llength $gate_insts] gates, [llength $added_insts] added registers,\
  $rebuilt inputs rebuilt, $unchanged already on their new net"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Scan links
# A link is a scan data pin, or a buffer, delay cell, lockup latch or scan output gate on the way
# to one. Functional loads are not links.
proc chain_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || [string match scan_lockup* [$inst getName]] || [string match u_scan_out_gate* [$inst getName]]} {
      lappend links $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [chain_links [$output getNet]]]} {
        lappend links $iterm
      }
    }
  }
  return $links
}

# Removed registers
# The predecessor's link takes over the removed flop's place in its chain.
set removed_names {}
foreach name $eco_removed {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 8 "removed register $name is not in the database"
  }
  set previous [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  set links [chain_links $output]
  if {$previous eq "NULL" || [llength $links] != 1} {
    utl::error ECO 9 "removed register $name: [llength $links] chain links after it"
  }
  set link [lindex $links 0]
  attach $link $previous
  utl::report "ECO: removed [$inst getName], [[$link getInst] getName]/[[$link getMTerm] getName] now\
    follows [$previous getName]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}

# Taps on the leaves' repeater trees
# A leaf that reaches the old gates through repeaters (a bus from a far station, say) is tapped
# by each new gate at the tree's nearest net, once the gates are placed. Taken at the register's
# own output, the new nets ran straight across the sample buffers and global routing overflowed
# by 11,774 tracks. The trees' buffers are held through the first sweep for that reason.
set trees {}
set tree_root {}
set tree_buffers {}
foreach inst $gate_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [string match eco_* [$net getName]]
        || [dict exists $trees $net]} {
      continue
    }
    set tree [repeater_tree $net buf_]
    dict set trees $net $tree
    foreach branch $tree {
      dict set tree_root $branch $net
    }
    foreach branch [lrange $tree 1 end] {
      dict set tree_buffers [driver_of $branch] 1
    }
  }
}

# Sweep
# A gate whose outputs reach no load is removed, then the drivers before it are judged again.
# Registers, clock gates, the clock tree, pads, macros, lockup latches and scan output gates are
# never swept.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(s?dfrbp|sdfbbp|s?lgcp|dl[hl]|sighold)} [$master getName]]} {
    return 0
  }
  if {[regexp {^(clkbuf|clkload|scan_lockup|u_scan_out_gate)} [$inst getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[llength [$net getBTerms]]} {
        return 0
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          return 0
        }
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc sweep {queue held} {
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $::swept $inst] || [dict exists $::new_set $inst] || [dict exists $held $inst]
        || ![sweepable $inst]} {
      continue
    }
    dict set ::swept $inst [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      touch $net
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            odb::dbInst_destroy [$load getInst]
            incr ::diodes
          }
        }
      } elseif {[set driver [driver_of $net]] ne ""} {
        lappend queue $driver
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Nets left without pins, and diodes on nets left without a driver
proc remove_dead_nets {} {
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set others {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend others $iterm
      }
    }
    if {![llength $others]} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr ::diodes
      }
      odb::dbNet_destroy $net
      dict unset ::touched $name
      incr ::dead_nets
    }
  }
}

set queue {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
    lappend queue $driver
  }
}
set swept {}
set diodes 0
set dead_nets 0
sweep $queue $tree_buffers
remove_dead_nets

# Placement
# Each new cell goes to the mean of the nets that it joins, each net at the mean of its pins,
# repeated until the cells settle between their fixed leaves. A register's clock, reset and scan
# pins are left out, since they are chosen by place afterwards.
set movable [concat $added_insts $gate_insts]
set movable_set {}
foreach inst $movable {
  dict set movable_set $inst 1
}

# Start from the engine's registers' centre, or the fixed pins where a cell has some
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_lms/* [$inst getName]] && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

proc place_mean {rounds} {
  set cell_nets {}
  set net_fixed {}
  set net_moving {}
  foreach inst $::movable {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$inst in $::added_insts && [[$iterm getMTerm] getName] ni {D Q}} {
        continue
      }
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    dict set cell_nets $inst $nets
    foreach net $nets {
      if {[dict exists $net_fixed $net]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      set moving {}
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[dict exists $::movable_set $other]} {
          lappend moving $other
          continue
        }
        if {[$other getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [$other getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      dict set net_fixed $net [list $sum_x $sum_y $count]
      dict set net_moving $net $moving
    }
  }

  if {![dict size $::place]} {
    foreach inst $::movable {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net [dict get $cell_nets $inst] {
        lassign [dict get $net_fixed $net] x y n
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count $n
      }
      dict set ::place $inst [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $::centre}]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set next {}
    foreach inst $::movable {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net [dict get $cell_nets $inst] {
        lassign [dict get $net_fixed $net] x y n
        foreach other [dict get $net_moving $net] {
          if {$other ne $inst} {
            lassign [dict get $::place $other] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr n
          }
        }
        if {$n} {
          set sum_x [expr {$sum_x + $x / $n}]
          set sum_y [expr {$sum_y + $y / $n}]
          incr count
        }
      }
      dict set next $inst [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [dict get $::place $inst]}]
    }
    set ::place $next
  }
}

# Each gate input on a leaf with repeaters moves to the tree's net whose driver is nearest
proc tap_nearest {} {
  set moved 0
  foreach inst $::gate_insts {
    lassign [dict get $::place $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || $net eq "NULL" || [string match eco_* [$net getName]]} {
        continue
      }
      if {![dict exists $::tree_root $net]} {
        continue
      }
      set root [dict get $::tree_root $net]
      if {[llength [dict get $::trees $root]] < 2} {
        continue
      }
      set best ""
      foreach branch [dict get $::trees $root] {
        set driver ""
        foreach other [$branch getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$driver eq "" || [[$driver getInst] getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$driver getAvgXY] - driver_x driver_y
        set score [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $branch]
        }
      }
      if {$best ne "" && [lindex $best 1] ne $net} {
        attach $iterm [lindex $best 1]
        incr moved
      }
    }
  }
  return $moved
}

set place {}
place_mean 40
set taps [tap_nearest]
place_mean 20
incr taps [tap_nearest]
utl::report "ECO: $taps gate inputs moved to a nearer net of their leaf's repeater tree"

# Second sweep, for the repeaters that no new gate taps
sweep [dict keys $tree_buffers] {}
remove_dead_nets
set swept_names [dict values $swept]
set old_engine 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_lms/_* [$inst getName]]} {
    incr old_engine
  }
}
utl::report "ECO: [llength $swept_names] cells swept, $diodes antenna diodes and $dead_nets nets with\
  them, [llength $removed_names] registers removed, $old_engine old engine gates still in use"

# Every touched net must have exactly one driver, or a port
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1} {
    utl::error ECO 10 "net $name has $drivers drivers after the edit"
  }
}

set core [$block getCoreArea]
foreach inst $movable {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  set x [expr {int($x) - [$master getWidth] / 2}]
  set y [expr {int($y) - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock, reset and scan of the added registers
# Each takes the net of the nearest register that the patched netlist gives the same clock or
# reset, preferring a clock leaf that drives fewer than eight pins, the kit's fanout limit. It is
# then stitched after the nearest engine flop whose scan output goes straight into another
# engine flop, and takes that flop's scan enable.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Leaf nets of the clock tree below a clock gate's output, through the tree's buffers
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set below {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend below $output
        }
      }
    }
    if {[llength $below]} {
      lappend queue {*}$below
    } else {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $eco_added inst $added_insts {
  lassign $entry name kind functional token pins
  foreach {pin wanted sharing} $pins {
    set iterm [$inst findITerm $pin]
    if {[lindex $wanted 0] eq "const"} {
      attach $iterm [tie_net [lindex $wanted 1] $iterm]
      continue
    }
    set best ""
    foreach other $sharing {
      set reference [find_inst $other]
      if {$reference eq "NULL" || [set net [[$reference findITerm $pin] getNet]] eq "NULL"} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1}]
      set score [expr {[distance $inst $reference] + ($pin eq "CLK" && $loads >= 8 ? 1e9 : 0)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $reference]
      }
    }
    # A clock gate whose kept registers are all replaced has no register to share. Its new
    # registers then take the nearest leaf of its own tree.
    if {$best eq "" && $pin eq "CLK" && [lindex $wanted 0] eq "pin"} {
      set gate [find_inst [lindex $wanted 1]]
      set root [expr {$gate eq "NULL" ? "NULL" : [[$gate findITerm [lindex $wanted 2]] getNet]}]
      if {$root ne "NULL"} {
        foreach net [clock_leaves $root] {
          set driver [driver_of $net]
          if {$driver eq ""} {
            continue
          }
          set loads [expr {[llength [$net getITerms]] - 1}]
          set score [expr {[distance $inst $driver] + ($loads >= 8 ? 1e9 : 0)}]
          if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $net $driver]
          }
        }
      }
    }
    if {$best eq ""} {
      utl::error ECO 11 "added register $name: no register shares its $pin"
    }
    attach $iterm [lindex $best 1]
    utl::report "ECO: [$inst getName]/$pin on [[lindex $best 1] getName], as [[lindex $best 2] getName]"
  }

  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match u_core.u_lms/* [$other getName]]
        || ![string match sg13g2_sdfrbpq* [[$other getMaster] getName]]} {
      continue
    }
    set output [[$other findITerm Q] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach load [$output getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] eq "SCD" && [string match u_core.u_lms/* [$next getName]] && $next ni $added_insts} {
        set score [distance $inst $other]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $other $load]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 12 "added register $name: no engine chain segment to join"
  }
  lassign $best - previous link
  attach [$inst findITerm SCD] [[$previous findITerm Q] getNet]
  attach [$inst findITerm SCE] [[$previous findITerm SCE] getNet]
  attach $link [[$inst findITerm Q] getNet]
  utl::report "ECO: [$inst getName] stitched between [$previous getName] and [[$link getInst] getName]"
}

# Clock buffers left without sinks
# A leaf whose registers were all removed keeps its buffer, which the sweep never takes. The
# buffer goes, with any dummy load and antenna diode on its net, and so does a buffer above it
# that is left without loads in turn. Leaves that had dummy loads alone in the release stay.
set clock_queue {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend clock_queue $inst
  }
}
set clock_swept 0
while {[llength $clock_queue]} {
  set queue_next {}
  foreach inst $clock_queue {
    if {[dict exists $::swept $inst] || [dict exists $release_dummy_leaves $inst]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [clock_sinks $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    foreach load [$output getITerms] {
      if {![$load isOutputSignal]} {
        odb::dbInst_destroy [$load getInst]
      }
    }
    lappend swept_names [$inst getName]
    dict set ::swept $inst [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
    incr clock_swept
    if {$input ne "NULL"} {
      touch $input
      set driver [driver_of $input]
      if {$driver ne "" && [string match clkbuf* [$driver getName]]} {
        lappend queue_next $driver
      }
    }
  }
  set clock_queue $queue_next
}
utl::report "ECO: $clock_swept clock buffers without sinks removed"

# Tie cells beside their loads
foreach pair $tie_loads {
  lassign $pair tie load
  set inst [$load getInst]
  lassign [$inst getLocation] x y
  $tie setOrient R0
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}
global_connect

# Only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Spreading
# Legalized straight from the mean, the gates of each cone stood in clumps that the legalizer
# spread over up to 150 um, and global routing of the new nets then overflowed by 3,918 tracks and
# took eleven minutes. The global placer, started from the mean with every old cell fixed, spreads
# them first. At a target density of 0.95 the new nets took 997 mm of global routes with 2
# tracks over. At 0.75 it pushed them out of the engine's area, and they took 1,550 mm.
# It stops at an overflow of 0.25, where the gates no longer stand on each other: run on to the
# default 0.1 it spread them again, and the routes grew from 608 mm to 1,421 mm.
global_placement -skip_initial_place -skip_io -density 0.95 -overflow 0.25
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the nets whose pins changed
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::report "ECO: [llength $new_insts] cells placed, $rerouted nets to route again"

# Global routes of the unrouted nets alone, at the chip's layer capacities
# The router keeps every net that still has its wires. The incremental router
# (global_route -start_incremental, -end_incremental) took 35 minutes on the first placement of
# this edit and then stopped with a segmentation fault, while this took seconds.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose

# A touched net with one pin left, or without global routes, stops the detailed router (DRT-0222)
# only after its setup, so it is caught here
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2 || ([$net getWire] eq "NULL" && ![llength [$net getGuides]])} {
    utl::error ECO 13 "net $name has $pins pins and [llength [$net getGuides]] global routes"
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_edit_drc.rpt -droute_end_iter 64 -verbose 1

# Record of the edit
set record [open $::env(REPORTS_DIR)/6_0_edit_changes.txt w]
foreach name [lsort $removed_names] {
  puts $record "removed register $name"
}
foreach name [lsort $swept_names] {
  puts $record "swept $name"
}
foreach inst $new_insts {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
close $record

write_db $::env(ECO_ODB).partial
file rename -force $::env(ECO_ODB).partial $::env(ECO_ODB)
