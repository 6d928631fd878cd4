# Liberty of the routed chip at one corner, one corner a session

set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

file mkdir [file dirname $::env(LIBERTY)]
write_timing_model -scene $corner -library_name kariba_chip_$corner -cell_name kariba_chip $::env(LIBERTY)
utl::report "Liberty of [file tail $::env(ODB)] at $corner in [file tail $::env(LIBERTY)]"
