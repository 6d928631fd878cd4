# Timing of the routed chip at one mode and corner: summary, worst path of each group, port budgets

set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set report [open $::env(REPORT) w]
proc say {text} {
  global report
  puts $report $text
}

say "kariba_chip timing, mode $mode, corner $corner"
say "database [file normalize $::env(ODB)]"
say "parasitics [file normalize $::env(SPEF)]"
say "constraints [file normalize $::env(SDC)]"
say ""

# Summary
say [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
say [format "hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
foreach delay {max min} {
  set violators 0
  foreach path [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    incr violators
  }
  say "[expr {$delay eq "max" ? "setup" : "hold"}] violating endpoints $violators"
}
say ""
say [format "%-7s %-20s %9s  %s" check clocks "slack" "startpoint -> endpoint"]
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set clocks {}
    foreach end {startpoint_clock endpoint_clock} {
      set clock [get_property $path $end]
      lappend clocks [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    }
    say [format "%-7s %-20s %9.3f  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
      [join $clocks " to "] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Port budgets
# The delays are read back from the constraints file, which write_sdc wrote, so every port shows
# the budget that was timed. A port with no timed path says so.
set budgets {}
set handle [open $::env(SDC)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)\[get_ports \{(.+)\}\]\s*$} $line -> kind value options port]} {
    continue
  }
  regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
  set bound [expr {[string match "*-min*" $options] ? "min" : "max"}]
  if {[string match "*-clock_fall*" $options]} {
    set clock "$clock fall"
  }
  dict set budgets $port $kind$bound [format "%.3f" $value]
  dict set budgets $port clock $clock
}
close $handle

say ""
say [format "%-12s %-6s %-12s %9s %9s %9s %9s" port dir clock "delay max" "delay min" "setup" "hold"]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach object [get_ports *] {
  lappend ports [list [get_full_name $object] $object]
}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry port object
  set direction [get_property $object direction]
  if {$port in $clock_ports} {
    say [format "%-12s %-6s %-12s %9s %9s %9s %9s" $port $direction "(clock)" - - - -]
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set kind [expr {$direction eq "input" ? "input" : "output"}]
  set clock -
  set max -
  set min -
  if {[dict exists $budgets $port]} {
    set entry [dict get $budgets $port]
    set clock [dict get $entry clock]
    if {[dict exists $entry ${kind}max]} {
      set max [dict get $entry ${kind}max]
    }
    if {[dict exists $entry ${kind}min]} {
      set min [dict get $entry ${kind}min]
    }
  }
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay $side $object -sort_by_slack]
    set slack($delay) none
    if {[llength $paths]} {
      set slack($delay) [format "%.3f" [get_property [lindex $paths 0] slack]]
    }
  }
  say [format "%-12s %-6s %-12s %9s %9s %9s %9s" $port $direction $clock $max $min $slack(max) $slack(min)]
}
say ""
close $report

# Worst paths in full
sta::redirect_file_append_begin $::env(REPORT)
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

puts [format "timing %s %s: setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner [sta::worst_slack -max] \
  [sta::worst_slack -min]]
