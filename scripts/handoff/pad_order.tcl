# Pad order of a database, side by side, against the bonding table

if {![info exists ::env(ODB)] || ![info exists ::env(TABLE)]} {
  puts "PAD_ORDER FAIL: set ODB and TABLE"
  exit 1
}

# Table
# Rows of the simple table under the heading "Bonding table": lead, pad instance, signal.
set handle [open $::env(TABLE)]
set lines [split [read $handle] "\n"]
close $handle
set start [lsearch -exact $lines "Bonding table"]
if {$start < 0} {
  puts "PAD_ORDER FAIL: $::env(TABLE) has no section \"Bonding table\""
  exit 1
}
set rules 0
set leads {}
foreach line [lrange $lines $start end] {
  if {[regexp {^=+(\s+=+)+\s*$} $line]} {
    incr rules
    if {$rules == 3} {
      break
    }
    continue
  }
  if {$rules != 2 || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> lead pad signal]} {
    puts "PAD_ORDER FAIL: unparsed table line: $line"
    exit 1
  }
  if {$pad ne "-"} {
    lappend leads [list $lead $pad $signal]
  }
}
if {$rules < 3 || ![llength $leads]} {
  puts "PAD_ORDER FAIL: no complete table under \"Bonding table\""
  exit 1
}
set leads [lsort -integer -index 0 $leads]

# Pads
# Each pad cell's side is the die edge nearest its centre. Its signal is the port on its pad pin,
# and for a supply pad the rail that its cell type names.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set sides {west {} south {} east {} north {}}
set signals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    west [expr {$x - [$die xMin]}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set signal ""
  if {[dict exists $supplies $master]} {
    set signal [dict get $supplies $master]
  } else {
    set terminal [$inst findITerm pad]
    if {$terminal ne "NULL" && [$terminal getNet] ne "NULL"} {
      foreach port [[$terminal getNet] getBTerms] {
        set signal [$port getName]
      }
    }
  }
  if {$signal eq ""} {
    puts "PAD_ORDER FAIL: [$inst getName] ($master) reaches no port"
    exit 1
  }
  dict set signals [$inst getName] $signal
  dict lappend sides $side [list [$inst getName] $x $y]
}

# Anticlockwise round the die in top view, as the leads are numbered: west from north to south,
# south from west to east, east from south to north, north from east to west.
set ring {}
foreach {side key order} {west 2 -decreasing south 1 -increasing east 2 -increasing north 1 -decreasing} {
  set pads [lsort -real -index $key $order [dict get $sides $side]]
  puts [format "%-5s %2d pads: %s" $side [llength $pads] [join [lmap pad $pads {lindex $pad 0}] " "]]
  foreach pad $pads {
    lappend ring [lindex $pad 0]
  }
}

# Compare
# The leads taken in order must meet the pads in the same order round the die, starting from
# the pad on the lowest bonded lead, and every signal must match the database.
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
if {[llength $ring] != [llength $leads]} {
  fail "the database has [llength $ring] pads, the table bonds [llength $leads]"
}
set first [lsearch -exact $ring [lindex $leads 0 1]]
if {$first < 0} {
  fail "lead [lindex $leads 0 0]: [lindex $leads 0 1] is no pad of the database"
  set first 0
}
set ring [concat [lrange $ring $first end] [lrange $ring 0 [expr {$first - 1}]]]
foreach entry $leads expected $ring {
  lassign $entry lead pad signal
  if {$lead eq ""} {
    fail "pad $expected has no lead in the table"
    continue
  }
  if {$pad ne $expected} {
    fail "lead $lead: the table has $pad, the pad order has [expr {$expected eq "" ? "no pad" : $expected}]"
    continue
  }
  if {[dict get $signals $pad] ne $signal} {
    fail "lead $lead: $pad carries [dict get $signals $pad] in the database, the table says $signal"
  }
}

if {$failures} {
  puts "PAD_ORDER FAIL: $failures mismatch(es) between [file tail $::env(TABLE)] and [file tail $::env(ODB)]"
  exit 1
}
puts "PAD_ORDER PASS: [llength $leads] bonded leads of [file tail $::env(TABLE)] in the pad order of\
  [file tail $::env(ODB)], signals matching"
