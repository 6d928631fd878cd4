# Instances that the ECO removed, moved and added, as the [frozen] check sees them
# A start instance that is gone or stands elsewhere counts (the repair sessions move the cells that
# they resize), and so does an added instance on a clock net (a register, clock gate or clock
# buffer). Added gates off the clock tree are left out: no frozen item shows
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
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    lassign [$inst getLocation] x y
    dict set names [string map {\\ "" / .} [$inst getName]] [list $clocked $x $y [$inst getOrient]]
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
  } elseif {[lrange [dict get $final $name] 1 end] ne [lrange $place 1 end]} {
    lappend lines "moved $name"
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
  [llength [lsearch -all $lines moved*]] moved, [llength [lsearch -all $lines added*]] added on the\
  clock tree, $unlisted added off it, in $::env(LIST)"
