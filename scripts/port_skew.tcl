# Clock arrival at the registers on both sides of every lane pin, sourced by flat_timing.tcl

# Limit
# Flat, these are ordinary register pairs, so they get the bound that sign-off holds the top's
# own port registers to: 300 ps, which is more than 2% of the period.
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.3}]
set skew_failures_before [llength $failures]

proc clock_pin {pin} {
  if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
    return ""
  }
  set clock_pins [get_pins -of_objects $inst -filter "is_register_clock"]
  return [lindex $clock_pins 0]
}

# Register pairs
# A pin counts when its worst path runs from a register to a register on the same clock. Pins
# held by case analysis (scan_en, test_mode) have no path, and the chain's run into the SPI
# front end's SCLK registers in func is a crossing, not a pair.
set pairs {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path eq ""} {
      continue
    }
    set launch [clock_pin [get_property $path startpoint]]
    set capture [get_property $path endpoint_clock_pin]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set launch_clock [get_property $path startpoint_clock]
    set capture_clock [get_property $path endpoint_clock]
    if {$launch_clock eq "NULL" || $capture_clock eq "NULL" || [get_name $launch_clock] ne [get_name $capture_clock]} {
      continue
    }
    lappend pairs [list $name [get_property $pin direction] $launch $capture]
  }
}

set report [open $::env(SKEW_REPORT) w]
set clocks [expr {[get_property [get_clocks CLK] is_propagated] ? "propagated" : "ideal"}]
puts $report "Clock arrival at the lane port registers, flat kariba_chip, corner $::env(CORNER), $clocks clocks"
puts $report "Skew is the capturing register's late arrival less the launching one's, limit $skew_limit ns"
if {$clocks eq "ideal"} {
  puts $report "With ideal clocks the arrivals below are those of the unbuilt clock nets, not of a tree."
}
puts $report ""
puts $report [format "%-44s %9s %9s %8s  %s" pin launch_ns capture_ns skew_ns "launch -> capture"]

set worst [dict create]
foreach pair $pairs {
  lassign $pair name direction launch capture
  set launch_arrival [get_property $launch arrival_max_rise]
  set capture_arrival [get_property $capture arrival_max_rise]
  set skew [expr {$capture_arrival - $launch_arrival}]
  puts $report [format "%-44s %9.3f %9.3f %8.3f  %s -> %s" $name $launch_arrival $capture_arrival \
    $skew [get_full_name $launch] [get_full_name $capture]]
  set lane [lindex [split $name /] 0]
  set key "[expr {$direction eq "input" ? "into" : "out of"}] $lane"
  if {![dict exists $worst $key] || abs($skew) > abs([lindex [dict get $worst $key] 1])} {
    dict set worst $key [list $name $skew $launch_arrival $capture_arrival]
  }
}

puts $report ""
puts $report "Worst pair per lane and direction"
puts $report [format "%-36s %-28s %9s %9s %8s" paths pin launch_ns capture_ns skew_ns]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] name skew launch_arrival capture_arrival
  set line [format "%-36s %-28s %9.3f %9.3f %8.3f" $key [lindex [split $name /] 1] $launch_arrival \
    $capture_arrival $skew]
  puts $report $line
  puts $line
  if {abs($skew) > $skew_limit} {
    fail [format "skew: %s at %s is %.3f ns, over %.3f ns" $key $name $skew $skew_limit]
  }
}
close $report

if {![llength $pairs]} {
  fail "skew: no lane pin has a register on both sides"
}
if {$clocks eq "ideal"} {
  fail "skew: the clocks are ideal, so there is no tree to measure at $::env(CORNER)"
}

set skew_failures [expr {[llength $failures] - $skew_failures_before}]
if {$skew_failures} {
  puts "PORT_SKEW FAIL: $skew_failures check(s)"
} else {
  puts "PORT_SKEW PASS: [llength $pairs] register pairs"
}
