# Netlists with and without supply pins, and the abstract LEF, of one routed level

read_db $::env(ODB)
set block [ord::get_db_block]
set name [$block getName]

# Physical-only cells
# Fillers, decoupling and tap cells have no signal pin, and the bond pads no model, so none of
# them belongs in a netlist for simulation or timing.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [string match bondpad* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir $::env(OUT_DIR)/netlist
write_verilog -remove_cells $physical $::env(OUT_DIR)/netlist/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUT_DIR)/netlist/${name}_power.v

if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  file mkdir $::env(OUT_DIR)/lef
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/lef/$name.lef
}
utl::report "Views of $name from [file tail $::env(ODB)]: [llength $physical] physical-only masters left out"
