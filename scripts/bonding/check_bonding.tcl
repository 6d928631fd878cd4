# Bond-wire length, angle and order of the bonding table against the pad positions in a database
# ODB=build/kariba_chip/3_place.odb TABLE=doc/bonding.rst openroad -no_init -exit scripts/bonding/check_bonding.tcl

# Package
# 56-lead QFN, 7 x 7 mm body, 0.4 mm pitch, lead tips 3.1 mm from the centre. Leads count
# anticlockwise from the north end of the west side.
set leads_per_side 14
set lead_pitch 400.0
set lead_tip 3100.0
set max_length 3000.0
set max_angle 50.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Lead tip position and the direction of its axis, towards the die, from the package centre
proc lead_tip {lead} {
  global leads_per_side lead_pitch lead_tip
  set side [expr {($lead - 1) / $leads_per_side}]
  set index [expr {($lead - 1) % $leads_per_side}]
  set along [expr {($index - ($leads_per_side - 1) / 2.0) * $lead_pitch}]
  switch $side {
    0 { return [list [expr {-$lead_tip}] [expr {-$along}] 1.0 0.0] }
    1 { return [list $along [expr {-$lead_tip}] 0.0 1.0] }
    2 { return [list $lead_tip $along -1.0 0.0] }
    3 { return [list [expr {-$along}] $lead_tip 0.0 -1.0] }
  }
}

# Table
# Rows of the simple table under the heading "Bonding table": lead, pad instance, signal.
if {![info exists ::env(ODB)] || ![info exists ::env(TABLE)]} {
  puts "FAIL set ODB and TABLE"
  exit 1
}
set handle [open $::env(TABLE)]
set lines [split [read $handle] "\n"]
close $handle
set start [lsearch -exact $lines "Bonding table"]
if {$start < 0} {
  puts "FAIL $::env(TABLE) has no section \"Bonding table\""
  exit 1
}
set rules 0
set bonds {}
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
    puts "FAIL unparsed table line: $line"
    exit 1
  }
  if {$lead < 1 || $lead > 4 * $leads_per_side} {
    fail "lead $lead does not exist"
    continue
  }
  if {[dict exists $bonds $lead]} {
    fail "lead $lead is listed twice"
  }
  dict set bonds $lead [list $pad $signal]
}
if {$rules < 3 || [dict size $bonds] != 4 * $leads_per_side} {
  puts "FAIL the table has [dict size $bonds] leads, the package [expr {4 * $leads_per_side}]"
  exit 1
}

# Pads
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict set pads [$inst getName] 0
  }
}

# Wires
puts [format "%-4s %-16s %-12s %8s %7s" lead pad signal length angle]
set wires {}
foreach lead [lsort -integer [dict keys $bonds]] {
  lassign [dict get $bonds $lead] pad signal
  if {$pad eq "-"} {
    continue
  }
  if {![dict exists $pads $pad]} {
    fail "lead $lead: $pad is no pad of the database"
    continue
  }
  dict incr pads $pad
  set inst [$block findInst IO_BOND_$pad]
  if {$inst eq "NULL"} {
    fail "lead $lead: $pad has no bond pad"
    continue
  }
  set box [$inst getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $center_x}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $center_y}]
  lassign [lead_tip $lead] tip_x tip_y axis_x axis_y
  set dx [expr {$pad_x - $tip_x}]
  set dy [expr {$pad_y - $tip_y}]
  set length [expr {hypot($dx, $dy)}]
  set angle [expr {acos(($dx * $axis_x + $dy * $axis_y) / $length) * 180.0 / acos(-1)}]
  puts [format "%-4d %-16s %-12s %6.0f um %5.1f deg" $lead $pad $signal $length $angle]
  if {$length > $max_length} {
    fail "lead $lead: $pad wire is [format %.0f $length] um, longer than $max_length um"
  }
  if {$angle > $max_angle} {
    fail "lead $lead: $pad wire is [format %.1f $angle] degrees off the lead, more than $max_angle"
  }
  lappend wires [list [expr {atan2($pad_y, $pad_x)}] $lead $pad]
}

dict for {pad count} $pads {
  if {$count != 1} {
    fail "$pad is bonded $count times"
  }
}

# Order
# Taken anticlockwise round the die from any pad, the leads must also run anticlockwise,
# or two wires cross.
set wires [lsort -real -index 0 $wires]
set descents {}
set count [llength $wires]
for {set index 0} {$index < $count} {incr index} {
  set this [lindex $wires $index]
  set next [lindex $wires [expr {($index + 1) % $count}]]
  set drop [expr {[lindex $this 1] - [lindex $next 1]}]
  if {$drop > 0} {
    lappend descents [list $drop "[lindex $this 2] (lead [lindex $this 1]) and [lindex $next 2] (lead [lindex $next 1])"]
  }
}
# The largest drop is the one wrap from lead 56 back to lead 1; any other is a crossing.
foreach descent [lrange [lsort -integer -decreasing -index 0 $descents] 1 end] {
  fail "wires cross between [lindex $descent 1]"
}

if {$failures} {
  puts "BONDING FAIL: $failures rule(s) broken"
  exit 1
}
puts "BONDING PASS: [llength $wires] wires within $max_length um and $max_angle degrees, in order"
