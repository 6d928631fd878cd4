# ECO on the routed lane: slew repair against the slow-corner extraction
# The flow's estimate of long wires under the code memory reads about 40% below the extraction, so
# a slew miss can first show after routing. Only the nets that the repair touches are routed again.

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Slow-corner parasitics
# The extraction is read from a file, because extract_parasitics in this session would leave the
# wires in a form that the detailed router refuses (DRT-1010).
read_spef $::env(ECO_SPEF)

set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
utl::report "ECO: $slew_before slew and $cap_before capacitance violations on the routed lane"

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Nets that the repair creates carry no parasitics until they are routed (EST-0027), so it aims
# 20% inside the limits, and a fresh extraction checks the result at the end.
remove_fillers
global_route -start_incremental

# An SRAM input near its transition limit (0.60 ns on the code memory's data inputs) gets a
# buffer of its own at the pin. repair_design left two of them at 0.93 ns, because the write data
# fans out to both halves of the word, across the macro's pin row.
# The list is taken at three quarters of the limit, because the antenna diodes that the reroute
# may add come on top: one data input went from 0.62 to 0.83 ns that way.
set_max_transition 0.45 [current_design]
sta::with_output_to_variable violators { report_check_types -max_slew -violators -format end }
set_max_transition 10.0 [current_design]
set sram_loads {}
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend sram_loads $pin
    }
  }
}
set micron [$block getDbUnitsPerMicron]
set index 0
foreach pin $sram_loads {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_sram_load_$index -net_name eco_sram_load_net_$index
  incr index
}
utl::report "ECO: [llength $sram_loads] SRAM inputs near their transition limit buffered at the pin"

repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Only the new and resized cells may move
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute the touched nets
set nets {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [llength $changed] cells added or resized, [llength $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas on the new wires
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_ODB).partial
file rename -force $::env(ECO_ODB).partial $::env(ECO_ODB)

# Check on a fresh extraction, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
set spef [file rootname $::env(ECO_ODB)]_check.spef
write_spef $spef
read_spef $spef
file delete $spef
utl::report "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair"
