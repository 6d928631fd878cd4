# Constraints of one mode as sign-off timed them, rewritten in the libraries' units

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Sign-off writes its effective constraints with capacitance in fF and no set_units line, while
# the kit's Liberty counts in pF, so the file is read in sign-off's units and written in the
# libraries' own.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SIGNOFF_SDC)
set_cmd_units -time ns -capacitance pF -resistance kohm

file mkdir [file dirname $::env(SDC)]
write_sdc -no_timestamp -digits 6 $::env(SDC)
utl::report "Constraints from [file normalize $::env(SIGNOFF_SDC)] in [file tail $::env(SDC)]"
