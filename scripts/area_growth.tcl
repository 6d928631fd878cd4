# Standard-cell area of one level by class, from synthesis through each stage database
# Variables: STAGES (the stage databases, synthesis first), and CELLS (optional) for the class of
# every instance of the last stage. Run with openroad -exit.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(STAGES)] || [llength $::env(STAGES)] < 2} {
  fail "STAGES must name the synthesis database and at least one later stage"
}
foreach file $::env(STAGES) {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Instances of one database: name -> {master area}, SRAMs, pads and hardened blocks left out
proc instances {file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "cannot read $file: $message"
  }
  set found [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master getType] eq "RING"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    dict set found [$inst getName] [list [$master getName] $area]
  }
  set ::last_block [[$db getChip] getBlock]
  return $found
}

proc is_flop {master} {
  regexp {^sg13g2_(dfrbp|dfrbpq|dllrq|dlhq|dlhrq|dllr|dfrbpq_2)} $master
}
proc is_scan_flop {master} {
  string match sg13g2_sdf* $master
}
proc is_buffer {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} $master
}

# Class of an instance that the flow added, from its name and master. The stock repair names its
# buffers by cause, and the flow's own scripts name theirs by purpose.
proc added_class {name master} {
  set leaf [lindex [split $name /] end]
  switch -regexp -- $master {
    {^sg13g2_(fill|decap)} { return "filler and decoupling" }
    {^sg13g2_tie} { return "tie cells" }
    {^sg13g2_antenna} {
      if {[string match port_diode* $leaf] || [string match lane_diode* $leaf]} {
        return "port diodes"
      }
      return "antenna diodes"
    }
  }
  # The clock tree names its buffers after the clock net, which can hold a hierarchy separator
  foreach candidate [list $leaf $name] {
    switch -glob -- $candidate {
      hold* { return "hold buffers" }
      clkbuf* - clknet* { return "clock tree buffers" }
      delaybuf* { return "clock tree delay buffers" }
      clkload* { return "clock tree dummy loads" }
      place* { return "repair at global placement (slew, fanout)" }
      load_slew* { return "repair: slew" }
      max_cap* { return "repair: capacitance" }
      fanout* { return "repair: fanout" }
      wire* { return "repair: long wire" }
      rebuffer* - split* - clone* - gate_clone* { return "repair: setup" }
      input* - output* { return "port buffers" }
      scan_lockup* { return "scan lockup latches" }
      *_twin - *_buffer { return "chip ECO cells" }
    }
  }
  if {[regexp {^_[0-9]+__[0-9]+$} $leaf] && [is_buffer $master]} {
    return "cloned synthesis inverters"
  }
  if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
    return "clock tree gates"
  }
  return "other added"
}

# Class of every instance of one stage against synthesis
proc classify {synth stage} {
  set classes [dict create]
  dict for {name entry} $stage {
    lassign $entry master area
    if {[dict exists $synth $name]} {
      lassign [dict get $synth $name] old_master old_area
      dict lappend classes "synthesis cells" [list $name $old_area]
      if {$master ne $old_master} {
        if {[is_flop $old_master] && [is_scan_flop $master]} {
          set class "scan flops (swap)"
        } else {
          set class "resizing"
        }
        dict lappend classes $class [list $name [expr {$area - $old_area}]]
      }
    } else {
      dict lappend classes [added_class $name $master] [list $name $area]
    }
  }
  dict for {name entry} $synth {
    if {[dict exists $stage $name]} {
      continue
    }
    lassign $entry master area
    if {[is_buffer $master]} {
      set class "synthesis buffers removed"
    } elseif {[string match sg13g2_tie* $master]} {
      set class "synthesis ties removed"
    } else {
      set class "synthesis cells removed"
    }
    dict lappend classes "synthesis cells" [list $name $area]
    dict lappend classes $class [list $name [expr {-$area}]]
  }
  return $classes
}

proc total {members} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 1]}]
  }
  return $sum
}

# Stages
set stage_files $::env(STAGES)
set synth [instances [lindex $stage_files 0]]
set names {}
set results {}
foreach file [lrange $stage_files 1 end] {
  lappend names [file rootname [file tail $file]]
  set stage [instances $file]
  lappend results [classify $synth $stage]
  set last $stage
}

set order {
  "synthesis cells" "synthesis buffers removed" "synthesis ties removed" "synthesis cells removed"
  "scan flops (swap)" "resizing" "tie cells" "port buffers"
  "repair at global placement (slew, fanout)" "repair: slew" "repair: capacitance"
  "repair: fanout" "repair: long wire" "repair: setup" "hold buffers" "clock tree buffers"
  "clock tree delay buffers" "clock tree dummy loads" "cloned synthesis inverters" "clock tree gates" "port diodes" "antenna diodes" "scan lockup latches" "chip ECO cells"
  "other added" "filler and decoupling"
}
dict for {class members} [lindex $results end] {
  if {$class ni $order} {
    lappend order $class
  }
}

# Table: count and area at each stage, then the total without fill and decoupling
set synth_area [total [dict values $synth]]
puts [format "%-44s %s" "stage" [join [lmap name $names { format "%18s" $name }] ""]]
foreach class $order {
  set row {}
  set seen 0
  foreach classes $results {
    if {[dict exists $classes $class]} {
      set members [dict get $classes $class]
      lappend row [format "%7d %10.0f" [llength $members] [total $members]]
      set seen 1
    } else {
      lappend row [format "%7s %10s" - -]
    }
  }
  if {$seen} {
    puts [format "%-44s %s" $class [join [lmap cell $row { format "%18s" $cell }] ""]]
  }
}
set row {}
foreach classes $results {
  set sum 0.0
  dict for {class members} $classes {
    if {$class ne "filler and decoupling"} {
      set sum [expr {$sum + [total $members]}]
    }
  }
  lappend row [format "%18.0f" $sum]
}
puts [format "%-44s %s" "total without fill and decoupling" [join $row ""]]
puts [format "synthesis %.0f um2, %d cells" $synth_area [dict size $synth]]

# Other added instances by name stem, so that nothing stays unexplained
set final [lindex $results end]
if {[dict exists $final "other added"]} {
  set stems [dict create]
  foreach member [dict get $final "other added"] {
    set leaf [lindex [split [lindex $member 0] /] end]
    regsub -all {[0-9]+} $leaf N stem
    dict incr stems "$stem [lindex [dict get $last [lindex $member 0]] 0]"
  }
  dict for {stem count} $stems {
    puts "other $count $stem"
  }
}

# Masters of the hold buffers and the stock repair, last stage
foreach class {"hold buffers" "repair at global placement (slew, fanout)" "repair: slew" "repair: fanout"
               "repair: long wire" "repair: setup" "repair: capacitance" "clock tree buffers"
               "clock tree delay buffers" "clock tree dummy loads" "tie cells" "other added"} {
  if {![dict exists $final $class]} {
    continue
  }
  set masters [dict create]
  foreach member [dict get $final $class] {
    dict incr masters [lindex [dict get $last [lindex $member 0]] 0]
  }
  puts "masters $class: [join [lmap {master count} $masters { set _ "$master $count" }] {, }]"
}

# Nets behind the repair buffers: each buffer is traced back through the flow's own buffers to
# the synthesized driver, whose net names the repaired net
proc root_net {block name synth} {
  set inst [$block findInst $name]
  for {set step 0} {$step < 64} {incr step} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq ""} {
      return "(unconnected)"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $synth [$driver getName]]
        || ![is_buffer [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set inst $driver
  }
  return "(too deep)"
}

foreach class {"repair at global placement (slew, fanout)" "repair: fanout" "repair: slew" "repair: long wire"} {
  if {![dict exists $final $class]} {
    continue
  }
  set nets [dict create]
  foreach member [dict get $final $class] {
    dict incr nets [root_net $::last_block [lindex $member 0] $synth]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $nets]
  puts "nets $class: [dict size $nets] nets, largest [join [lmap {net count} [lrange $ranked 0 15] { set _ "$net $count" }] {, }]"
}

if {[info exists ::env(CELLS)] && $::env(CELLS) ne ""} {
  set handle [open $::env(CELLS) w]
  dict for {class members} $final {
    foreach member $members {
      set name [lindex $member 0]
      set master [lindex [dict get [expr {[dict exists $last $name] ? $last : $synth}] $name] 0]
      puts $handle "$class\t$name\t$master\t[format %.2f [lindex $member 1]]"
    }
  }
  close $handle
}
