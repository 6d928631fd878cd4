# Antennas and fill after the functional edit
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]

# Diode names without gaps
# The sweep removes the diodes of the nets that it deletes. repair_antennas names its new diodes
# from the first free ANTENNA_ number upwards and does not skip a taken one, so it stopped with a
# segmentation fault (setDiodeLoc) on the second diode of the edit. The highest-numbered diodes
# are renamed into the gaps first.
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
    dict set numbers $number $inst
  }
}
set taken [lsort -integer -decreasing [dict keys $numbers]]
set renamed 0
for {set number 1} {$number < [lindex $taken 0]} {incr number} {
  if {![dict exists $numbers $number]} {
    set highest [lindex $taken 0]
    set taken [lrange $taken 1 end]
    [dict get $numbers $highest] rename ANTENNA_$number
    dict set numbers $number [dict get $numbers $highest]
    dict unset numbers $highest
    incr renamed
  }
}
utl::report "ECO: $renamed diodes renamed to close the gaps in their numbers"

# Antennas on the new wires
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_edit_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}

# Decoupling cells and filler back in the empty sites, as in the release's own sessions
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_edit_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
global_connect
check_placement

write_db $::env(ECO_ODB).partial
file rename -force $::env(ECO_ODB).partial $::env(ECO_ODB)
