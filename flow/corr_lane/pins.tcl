# Lane ports at the corner that faces the core centre
# In the drawn north-west copy that is the south-east corner. The broadcast arrives from the
# sample buffers along the horizontal channel below the lane, so it enters on the south edge.
# The store bus and dump events go to the arbiters and LMS engine at the centre, and the scan
# chain to the north channel, so those enter on the east edge.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_east [expr {[$die xMax] / double($micron)}]
set die_south [expr {[$die yMin] / double($micron)}]

proc lane_ports {block patterns} {
  set names {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  return $names
}

# Each edge keeps 10 um clear of the corner itself and spreads its pins over 160 um.
set south_ports [lane_ports $block {clk rst_n bc_*}]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$die_east - 170}]-[expr {$die_east - 10}]

set east_ports [lane_ports $block {st_* ev_* scan_* test_mode}]
set_io_pin_constraint -pin_names $east_ports \
  -region right:[expr {$die_south + 10}]-[expr {$die_south + 170}]

set placed [llength [concat $south_ports $east_ports]]
set total [llength [lane_ports $block *]]
if {$placed != $total} {
  utl::error FLW 911 "Lane pins: $placed of $total ports have a side"
}
