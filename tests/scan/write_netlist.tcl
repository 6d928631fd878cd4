# Verilog netlist of a stage database for simulation
read_db $::env(ODB)

if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
  source $::env(MUTATION)
}

# Bond pads are drawn cells with no model
set bond_pads {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match bondpad* [$master getName]]} {
      lappend bond_pads [$master getName]
    }
  }
}

write_verilog -remove_cells $bond_pads $::env(NETLIST)
