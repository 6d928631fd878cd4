# Verilog netlist of one stage database, with an optional edit of the database first
read_db $::env(ODB)

if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
  source $::env(MUTATION)
}

# Bond pads are drawn cells without a model
set bond_pads {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match bondpad* [$master getName]]} {
      lappend bond_pads [$master getName]
    }
  }
}

write_verilog -remove_cells $bond_pads $::env(NETLIST)
