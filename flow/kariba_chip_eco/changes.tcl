# Instances that the ECO removed, moved, reclocked and added, as the [frozen] check sees them
# A start instance that is gone, stands elsewhere (the repair sessions move the cells that they
# resize) or hangs on another clock net (a clock buffer's twin takes half its sinks) counts, and so
# does an added instance on a clock net (a register, clock gate or clock buffer). Added gates off the clock tree are left out: no frozen item shows
# them, and sign-off fails an except name that matches no change. Physical-only cells (filler,
# decoupling cells, diodes) are out of the netlist and left out too. Names are written as
# sign-off prints them, without escapes and with a dot between levels.
proc logical_insts {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set type [[$inst getMaster] getType]
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]} {
      continue
    }
    set clocked 0
    set clock_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
        if {[$iterm isInputSignal]} {
          lappend clock_nets [[$iterm getNet] getName]
        }
      }
    }
    lassign [$inst getLocation] x y
    dict set names [string map {\\ "" / .} [$inst getName]] \
      [list $clocked $x $y [$inst getOrient] [lsort $clock_nets]]
  }
  odb::dbDatabase_destroy $db
  return $names
}

set start [logical_insts $::env(START_ODB)]
set final [logical_insts $::env(FINAL_ODB)]
set lines {}
set unlisted 0
dict for {name place} $start {
  if {![dict exists $final $name]} {
    lappend lines "removed $name"
  } elseif {[lrange [dict get $final $name] 1 3] ne [lrange $place 1 3]} {
    lappend lines "moved $name"
  } elseif {[lindex [dict get $final $name] 4] ne [lindex $place 4]} {
    lappend lines "reclocked $name"
  }
}
dict for {name place} $final {
  if {[dict exists $start $name]} {
    continue
  }
  if {[lindex $place 0]} {
    lappend lines "added $name"
  } else {
    incr unlisted
  }
}
set list [open $::env(LIST) w]
puts $list [join [lsort $lines] \n]
close $list
puts "ECO changes: [llength [lsearch -all $lines removed*]] removed,\
  [llength [lsearch -all $lines moved*]] moved, [llength [lsearch -all $lines reclocked*]] reclocked,\
  [llength [lsearch -all $lines added*]] added on the\
  clock tree, $unlisted added off it, in $::env(LIST)"
