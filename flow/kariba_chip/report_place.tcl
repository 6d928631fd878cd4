# Placed chip at the slow corner: slack, worst paths, output pads, buses and unit places
# ODB=... SDC=... MODE=... LIBS="..." PLATFORM_DIR=... REPORT=... openroad -exit report_place.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
set failures 0
proc fail {text} {
  global failures
  say "FAIL $text"
  incr failures
}

say "[file tail $::env(ODB)], mode $::env(MODE), slow corner, placement parasitics"
say [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Area
# Utilization is the top's standard cells over the core that lanes, buffers and their halos
# leave free. Each fence's fill is the area of the cells whose centre lies in its box, which the
# block keeps as a property after the fences are released for legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set halo 10.0
set fences {}
foreach property [odb::dbProperty_getProperties $block] {
  set name [$property getName]
  if {[string match fence_* $name]} {
    dict set fences [string range $name 6 end] [[odb::dbStringProperty_find $block $name] getValue]
  }
}
set fence_area [dict map {name box} $fences {expr 0.0}]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set free [expr {$free - ([$master getWidth] / double($dbu) + 2 * $halo) * ([$master getHeight] / double($dbu) + 2 * $halo)}]
    continue
  }
  if {[$master isPad] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name fence} $fences {
    lassign $fence x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set fence_area $name [expr {[dict get $fence_area $name] + $area}]
    }
  }
}
say [format "cells %d, cell area %.0f um2, free core %.0f um2, utilization %.1f%%" \
  $cell_count $cell_area $free [expr {100.0 * $cell_area / $free}]]
dict for {name fence} $fences {
  lassign $fence x0 y0 x1 y1
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  say [format "fence %-7s %8.0f um2 of %8.0f um2, %.1f%%" $name [dict get $fence_area $name] \
    $box_area [expr {100.0 * [dict get $fence_area $name] / $box_area}]]
}

# Worst path of each path group
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    say [format "%-5s %-8s %8.3f ns  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
      $clock_name [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Output pads
# The pads drive the board's 10 pF, past their Liberty limit, so each is held to the range of
# its own delay tables instead: load and input slew must lie inside the table's indices.
proc table_range {lib_file cell} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "cell ($cell)" $text]
  set pad [string first "pin (pad)" $text $start]
  set table [string first "cell_rise" $text $pad]
  regexp -start $table {index_1 \("([^"]*)"\)} $text -> slews
  regexp -start $table {index_2 \("([^"]*)"\)} $text -> loads
  set slews [split [string map {" " ""} $slews] ,]
  set loads [split [string map {" " ""} $loads] ,]
  return [list [lindex $slews 0] [lindex $slews end] [lindex $loads 0] [lindex $loads end]]
}
set io_lib [lsearch -inline $::env(LIBS) *sg13g2_io_slow*]
say [format "%-16s %-20s %9s %10s %10s" port pad load_pF c2p_slew pad_slew]
foreach port [get_ports -filter "direction == output"] {
  set port_name [get_full_name $port]
  set net [[ord::get_db_block] findNet $port_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    fail "$port_name has no driver"
    continue
  }
  set cell [[$driver getMaster] getName]
  lassign [table_range $io_lib $cell] slew_low slew_high load_low load_high
  sta::redirect_string_begin
  report_net -digits 3 $port_name
  regexp {Total capacitance:\s+([\d.]+)} [sta::redirect_string_end] -> load
  set input_slew [get_property [get_pins [$driver getName]/c2p] slew_max]
  set output_slew [get_property [get_pins [$driver getName]/pad] slew_max]
  say [format "%-16s %-20s %9.3f %10.3f %10.3f" $port_name $cell $load $input_slew $output_slew]
  if {$load < $load_low || $load > $load_high} {
    fail "$port_name: $load pF lies outside $cell's load index $load_low to $load_high pF"
  }
  if {$input_slew > $slew_high} {
    fail "$port_name: c2p slew $input_slew ns lies beyond $cell's slew index of $slew_high ns"
  }
}

# Long buses
# Worst setup slack through each bus's receiving or driving pins and the worst transition there.
proc bus {name option pins} {
  set paths [find_timing_paths -path_delay max $option $pins]
  if {![llength $paths]} {
    say [format "bus %-22s no path" $name]
    return
  }
  set worst_slew 0.0
  foreach pin $pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  say [format "bus %-22s slack %7.3f ns, worst transition %.3f ns (%d pins)" $name \
    [get_property [lindex $paths 0] slack] $worst_slew [llength $pins]]
}
if {$::env(MODE) eq "func"} {
  bus "broadcast S0 to S1" -to [get_pins u_core.gen_lane*.u_station/*/D]
  bus "broadcast S1 to lane" -to [get_pins u_core.gen_lane*.u_lane/bc_*]
  bus "store bus to lane" -to [get_pins u_core.gen_lane*.u_lane/st_*]
  bus "store bus from lane" -through [get_pins {u_core.gen_lane*.u_lane/st_rdata* \
    u_core.gen_lane*.u_lane/st_rvalid u_core.gen_lane*.u_lane/st_accept}]
  bus "readout to SPI bridge" -to [get_pins u_core.u_spi_bridge/*/D]
}

# Core electrical rules, pads aside
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [sta::redirect_string_end]
say "Slew, capacitance and fanout violators (the output pad pins above are expected here):"
say [string trim $violations]

close $report
sta::redirect_file_append_begin $::env(REPORT)
puts "\nWorst setup path per clock"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
puts "\nWorst hold path per clock"
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
sta::redirect_file_end
set report [open $::env(REPORT) a]

# Units
# Median and 10 to 90% spread of each unit's cells, to see that the fences hold.
set units {}
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.(gen_lane\\?\[(\d)\\?\]\.)?(u_\w+)/} [$inst getName] -> prefix lane unit]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend units "$unit$lane" [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
say [format "%-18s %6s %8s %8s %17s %17s" unit cells x y x_range y_range]
foreach unit [lsort [dict keys $units]] {
  set points [dict get $units $unit]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  say [format "%-18s %6d %8.0f %8.0f %8.0f-%-8.0f %8.0f-%-8.0f" $unit $count \
    [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
close $report

if {$failures} {
  puts "REPORT_PLACE FAIL: $failures check(s)"
  exit 1
}
