# Abstract LEF and one corner's Liberty of the lane, from any stage database from the floorplan on
# Each corner is written in a session of its own, because with several corners loaded every
# view gets the slow corner's delays and hides hold misses at the top.

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(LEVEL_ODB)

# Pins
# The flow places the pins together with the cells, so a floorplan's abstract gets them here
# from the same constraints, in a provisional order along each edge.
set unplaced 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  source $::env(PRE_IO_PLACEMENT_TCL)
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
}

# The views carry no driving cell, which write_timing_model would count into every arc
set ::lane_views 1
set ::clock_tree_built [regexp {^[456]_} [file tail $::env(LEVEL_ODB)]]
read_sdc $::env(LEVEL_SDC)

# Parasitics
# A routed lane has its corner's extraction. Before placement the cells have no locations, so the
# floorplan's views carry cell delays and pin loads only.
set spef [file rootname $::env(LEVEL_ODB)]_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {![regexp {^[12]_} [file tail $::env(LEVEL_ODB)]]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The top's tree allows for the latency that the views give, so the source latency stays out
set_clock_latency -source 0 [all_clocks]
# The top may be reading the views, so each is written beside its old copy and renamed over it
set liberty $views/corr_lane_$corner.lib
write_timing_model -scene $corner -library_name corr_lane -cell_name corr_lane $liberty.partial
file rename -force $liberty.partial $liberty
if {$corner eq "slow"} {
  set abstract $views/corr_lane.lef
  write_abstract_lef -bloat_occupied_layers $abstract.partial
  file rename -force $abstract.partial $abstract
}
utl::report "Views of [file tail $::env(LEVEL_ODB)] at $corner written to $views"
