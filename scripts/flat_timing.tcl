# Flat timing of the chip and its lanes in one OpenSTA session, one mode and one corner

set corner $::env(CORNER)
set mode $::env(MODE)

# Libraries
# The lane's own Liberty view is never read, so every lane instance has to link to the lane's
# netlist.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHIP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design kariba_chip

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

set lanes [get_cells -filter "ref_name == corr_lane" *]
if {![llength $lanes]} {
  fail "lanes: kariba_chip has no corr_lane instance"
}

# Lane netlist linked
# A lane netlist without registers is a stub with ports only, so its paths would stop at the
# lane pins and the flat run would mean nothing.
set lane_registers [dict create]
foreach lane $lanes {
  dict set lane_registers [get_full_name $lane] 0
}
foreach register [all_registers -cells] {
  set owner [lindex [split [get_full_name $register] /] 0]
  if {[dict exists $lane_registers $owner]} {
    dict incr lane_registers $owner
  }
}
dict for {lane count} $lane_registers {
  if {$count == 0} {
    fail "lanes: $lane links to no register, the lane netlist is a stub"
  }
}

# Parasitics
# The chip's SPEF covers the top's nets and each lane gets its own copy of the lane's SPEF.
set parasitics {}
if {[file exists $::env(CHIP_SPEF)]} {
  read_spef $::env(CHIP_SPEF)
  lappend parasitics "chip [file tail $::env(CHIP_SPEF)]"
} else {
  lappend parasitics "chip none"
}
if {[file exists $::env(LANE_SPEF)]} {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
  lappend parasitics "lanes [file tail $::env(LANE_SPEF)]"
} else {
  lappend parasitics "lanes none"
}

# Constraints
# The clocks are propagated once the chip's netlist comes from a stage after its clock tree.
set ::clock_tree_built [regexp {^[456]_} [file tail $::env(CHIP_NETLIST)]]
read_sdc $::env(SDC)
if {[info exists ::env(MUTATION)]} {
  source $::env(MUTATION)
}

# Figures
proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns [ns [sta::worst_slack_cmd min]]
set hold_tns [ns [sta::total_negative_slack_cmd min]]

set report [open $::env(REPORT) w]
set clocks [expr {[get_property [get_clocks CLK] is_propagated] ? "propagated clocks" : "ideal clocks"}]
puts $report "Flat kariba_chip, mode $mode, corner $corner, $clocks"
puts $report "netlists [file tail $::env(CHIP_NETLIST)] and [file tail $::env(LANE_NETLIST)]"
puts $report "parasitics [join $parasitics {, }]"
if {[string match "*none*" $parasitics]} {
  puts $report "Without parasitics every wire is ideal: these figures leave out all wire delay."
}
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
puts $report [format "hold  WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
puts $report ""

# Paths across the lane boundary
set lane_pins [get_pins -of_objects $lanes]
foreach delay {max min} {
  puts $report [expr {$delay eq "max" ? "Worst setup paths across a lane pin" : "Worst hold paths across a lane pin"}]
  puts $report [format "%8s  %-60s  %s" slack startpoint endpoint]
  foreach path [find_timing_paths -through $lane_pins -path_delay $delay -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%8.3f  %-60s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $report ""
}
close $report

sta::redirect_file_append_begin $::env(REPORT)
report_parasitic_annotation
puts ""
puts "Worst setup path"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "Worst hold path"
report_checks -path_delay min -format full_clock_expanded -digits 3
puts "Worst setup path across a lane pin"
report_checks -through $lane_pins -path_delay max -format full_clock_expanded -digits 3
sta::redirect_file_end

foreach level {chip lanes} {
  if {[lsearch $parasitics "$level none"] >= 0} {
    fail "parasitics: none read for the $level, so no wire is timed"
  }
}
if {$setup_wns < 0} {
  fail [format "setup: WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  fail [format "hold: WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
}
puts [format "flat $mode $corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  $setup_wns $setup_tns $hold_wns $hold_tns]

# Port registers, from this session
set status [llength $failures]
if {[info exists ::env(SKEW_REPORT)]} {
  source [file join [file dirname [info script]] port_skew.tcl]
}

if {$status} {
  puts "FLAT_TIMING FAIL: $status check(s)"
} else {
  puts "FLAT_TIMING PASS"
}
if {[llength $failures]} {
  exit 1
}
