# Where the hold buffers of one level sit, and the clock skew of the paths they fix
# Variables: ODB, LIBS, SDC, SPEF (optional) and PAIRS (optional, one line a hold path). The SDC is
# read with the test pins free, as the flow reads it when it repairs hold. Run with openroad -exit.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [concat $::env(ODB) $::env(LIBS) $::env(SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
}

set ::clock_tree_built 1
set ::env(LANE_TEST_PINS_FREE) 1
set ::env(CHIP_TEST_PINS_FREE) 1
foreach file $::env(SDC) {
  source $file
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# Unit of a pin or port: the hierarchy above the cell, or the port itself
proc unit_of {name} {
  if {![string match */* $name]} {
    return port
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set parts [split $instance /]
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  if {[regexp {^(.*)\.[^.]*$} $instance -> unit]} {
    return $unit
  }
  return top
}

# Clock arrival at the launching register's clock pin (early) and at the capturing one's (late).
# A path from a port counts from the earliest arrival at the port, its input delay.
proc launch_arrival {start} {
  if {[$start is_top_level_port]} {
    return [seconds [sta::get_property $start arrival_min_rise]]
  }
  if {![sta::get_property $start is_register_clock]} {
    set start [clock_pin [$start instance]]
  }
  return [seconds [sta::get_property $start arrival_min_rise]]
}

proc capture_arrival {end} {
  if {[$end is_top_level_port]} {
    return 0.0
  }
  return [seconds [sta::get_property [clock_pin [$end instance]] arrival_max_rise]]
}

# Property arrivals come in the user's unit (ns)
proc seconds {value} {
  expr {$value * 1e-9}
}

# The register's clock pin, or an SRAM's clock input, which the timer does not count as one
proc clock_pin {instance} {
  set pins [all_pins_of $instance]
  foreach pin $pins {
    if {[sta::get_property $pin is_register_clock]} {
      return $pin
    }
  }
  foreach pin $pins {
    if {[string match *CLK [sta::get_property $pin lib_pin_name]]} {
      return $pin
    }
  }
  fail "no clock pin on [sta::get_full_name $instance]"
}

proc all_pins_of {instance} {
  set pins {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# One hold path through each buffer, the worst, taken once for every endpoint. A path end lives
# only until the next search, so each is read at once.
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    lappend buffers $inst
  }
}
set seen [dict create]
set records [dict create]
set unmatched {}
foreach inst $buffers {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set path_ends [sta::find_timing_paths -path_delay min -through [get_pins $output] \
                   -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    lappend unmatched [$inst getName]
    continue
  }
  set path_end [lindex $path_ends 0]
  set end_name [sta::get_full_name [$path_end pin]]
  dict incr seen $end_name
  if {[dict exists $records $end_name]} {
    continue
  }
  set start [sta::get_property $path_end startpoint]
  set start_name [sta::get_full_name $start]
  set launch [sta::get_property $path_end startpoint_clock]
  set capture [$path_end target_clk]
  set end_master port
  if {[string match */* $end_name]} {
    set end_master [[[sta::sta_to_db_inst [[$path_end pin] instance]] getMaster] getName]
  }
  set end_pin [$path_end pin]
  set margin [$path_end margin]
  set slack [$path_end slack]
  set launch_name [expr {$launch eq "NULL" ? "none" : [sta::get_full_name $launch]}]
  set capture_name [expr {$capture eq "NULL" ? "none" : [sta::get_full_name $capture]}]
  dict set records $end_name [list $start_name $launch_name $capture_name \
    [launch_arrival $start] [capture_arrival $end_pin] $margin $slack $end_master]
}

# Launch and capture clock arrival of each path, and the skew between them
set handle ""
if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
  set handle [open $::env(PAIRS) w]
  puts $handle "start\tend\tlaunch\tcapture\tlaunch_ns\tcapture_ns\tskew_ns\thold_ns\tslack_ns\tbuffers"
}
set groups [dict create]
set skews {}
dict for {end_name record} $records {
  lassign $record start_name launch_name capture_name launch_latency capture_latency margin slack end_master
  set from_port [expr {![string match */* $start_name]}]
  set skew [expr {$capture_latency - $launch_latency}]
  set pin [lindex [split $end_name /] end]
  set start_kind [expr {$from_port ? "port" : [lindex [split $start_name /] end]}]
  set key "$launch_name>$capture_name [unit_of $start_name] > [unit_of $end_name] ($end_master $pin, from $start_kind)"
  dict lappend groups $key [list $skew $margin $slack [dict get $seen $end_name]]
  if {!$from_port} {
    lappend skews $skew
  }
  if {$handle ne ""} {
    puts $handle [join [list $start_name $end_name $launch_name $capture_name [ns $launch_latency] \
                          [ns $capture_latency] [ns $skew] [ns $margin] [ns $slack] \
                          [dict get $seen $end_name]] \t]
  }
}
if {$handle ne ""} {
  close $handle
}

# Summary by clock pair, units and pin
puts "hold buffers [llength $buffers], endpoints [dict size $records]"
foreach key [lsort [dict keys $groups]] {
  set rows [dict get $groups $key]
  set buffer_count 0
  set skew_values {}
  set hold_values {}
  foreach row $rows {
    lassign $row skew margin slack count
    incr buffer_count $count
    lappend skew_values $skew
    lappend hold_values $margin
  }
  set skew_values [lsort -real $skew_values]
  set median [lindex $skew_values [expr {[llength $skew_values] / 2}]]
  puts [format "group %4d ends %4d buffers skew %6s to %6s ns (median %6s) hold time %6s to %6s ns  %s" \
          [llength $rows] $buffer_count [ns [lindex $skew_values 0]] [ns [lindex $skew_values end]] [ns $median] \
          [ns [tcl::mathfunc::min {*}$hold_values]] [ns [tcl::mathfunc::max {*}$hold_values]] $key]
}
if {[llength $skews]} {
  set skews [lsort -real $skews]
  set over [llength [lmap skew $skews { if {$skew <= 0.1e-9} continue; set skew }]]
  puts "register paths [llength $skews], skew [ns [lindex $skews 0]] to [ns [lindex $skews end]] ns, median [ns [lindex $skews [expr {[llength $skews] / 2}]]] ns, $over above 0.1 ns"
}
if {[llength $unmatched]} {
  puts "buffers on no hold path: [llength $unmatched] ([lrange $unmatched 0 9])"
}
