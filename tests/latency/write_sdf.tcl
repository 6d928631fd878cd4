# SDF of one stage database at the typical corner, from its SPEF or else from placement
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)

if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
  source $::env(MUTATION)
}

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_sdf -include_typ -no_timestamp -no_version $::env(SDF)
