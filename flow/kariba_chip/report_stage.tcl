# Chip timing at one mode and corner on a stage database
# STAGE, SDC, MODE, CORNER and REPORT come from the environment, and the parasitics from the
# stage's extracted SPEF at that corner.
set corner $::env(CORNER)
set lib_files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $lib_files {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(RESULTS_DIR)/$::env(STAGE)_$corner.spef

set report [open $::env(REPORT) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

say "$::env(STAGE), mode $::env(MODE), corner $corner, extracted parasitics"
say [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Worst path of each group
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    say [format "%-5s %8.3f ns  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Long buses
proc bus {name option pins} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay $option $pins]
    set slack($delay) [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
  set worst_slew 0.0
  foreach pin $pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  say [format "bus %-22s setup %7.3f ns, hold %7.3f ns, worst transition %.3f ns (%d pins)" \
    $name $slack(max) $slack(min) $worst_slew [llength $pins]]
}
if {$::env(MODE) eq "func"} {
  bus "broadcast S0 to S1" -to [get_pins u_core.gen_lane*.u_station/*/D]
  bus "broadcast S1 to lane" -to [get_pins u_core.gen_lane*.u_lane/bc_*]
  bus "store bus to lane" -to [get_pins u_core.gen_lane*.u_lane/st_*]
  bus "store bus from lane" -through [get_pins {u_core.gen_lane*.u_lane/st_rdata* \
    u_core.gen_lane*.u_lane/st_rvalid u_core.gen_lane*.u_lane/st_accept}]
  bus "readout to SPI bridge" -to [get_pins u_core.u_spi_bridge/*/D]
}

# Clock arrival at the lanes and the top's registers
foreach lane [get_cells u_core.gen_lane*.u_lane] {
  set pin [get_pins [get_full_name $lane]/clk]
  say [format "clock at %-28s %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
say "Slew, capacitance and fanout violators (output pad pins expected):"
say [string trim [sta::redirect_string_end]]
close $report

sta::redirect_file_append_begin $::env(REPORT)
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
sta::redirect_file_end
