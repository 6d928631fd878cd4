# Setup and hold of a placed, clocked or routed level at one corner, with the first mode's constraints

read_db $::env(PLACED_ODB)

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
# HOLD_TEST_PINS reads the constraints as sign-off does, with the test pins held by case
# analysis, rather than left free as the flow leaves them for hold repair
if {[info exists ::env(HOLD_TEST_PINS)]} {
  unset -nocomplain ::env(LANE_TEST_PINS_FREE)
}
set ::clock_tree_built [regexp {^[456]_} [file tail $::env(PLACED_ODB)]]
set sdc [lindex $::env(SDC_FILES) 0]
read_sdc $sdc
# A routed level has its corner's extraction beside the database
set spef [file rootname $::env(PLACED_ODB)]_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set report [open $::env(REPORT) w]
set reading [expr {[info exists ::env(LANE_TEST_PINS_FREE)] ? "test pins free" : "test pins held"}]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
puts $report "[file tail $::env(PLACED_ODB)], corner $corner, [file tail $sdc] with $reading, $clocks, $parasitics"
puts $report [format "setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set violators 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr violators
}
puts $report "setup violating endpoints $violators"
puts $report ""

# The twenty worst endpoints, one path each
puts $report [format "%-8s  %-60s  %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%8.3f  %-60s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

sta::redirect_file_append_begin $::env(REPORT)
puts "\nWorst setup paths"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
puts "\nWorst hold path"
report_checks -path_delay min -format full_clock_expanded -digits 3
sta::redirect_file_end
puts [exec head -32 $::env(REPORT)]
