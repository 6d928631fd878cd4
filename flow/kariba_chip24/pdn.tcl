# Kariba-COR 24-channel derivative power grid

# Supply connections
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
add_global_connection -net {VDD} -pin_pattern {^vdd$}
add_global_connection -net {VSS} -pin_pattern {^vss$}
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
# The ring is joined to each core supply pad by supply_pads.tcl after the grid is built.
# TopMetal2 runs across the whole core, lanes included, and TopMetal1 runs upright wherever no
# lane occupies it.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
  -core_offsets {5.0}
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
# The TopMetal1 straps of each net stand 30.24 um apart, so a Metal1 rail carries the current of
# at most 15.12 um of row on each side of a via stack. At the release's 37.8 um its worst rail
# drew 98.8% of Metal1's DC limit, and the derivative's top draws about a quarter more.
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {4.0} -pitch {30.24} -offset {13.6} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {6.0} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# Lanes
# A lane brings its own grid up to TopMetal1 pins, so the top only drops vias onto them from
# its TopMetal2 straps.
define_pdn_grid -name {lane} -voltage_domains {CORE} -macro -cells {corr_lane} \
  -grid_over_boundary
add_pdn_connect -grid {lane} -layers {TopMetal1 TopMetal2}

# Sample buffers
# The buffers' supply pins run upright on Metal4, and the core grid does not reach them. Metal5
# straps across each buffer pick them up and join the TopMetal1 straps above.
define_pdn_grid -name {buffer} -voltage_domains {CORE} -macro \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid {buffer} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {5.0} \
  -starts_with POWER
add_pdn_connect -grid {buffer} -layers {Metal4 Metal5}
add_pdn_connect -grid {buffer} -layers {Metal5 TopMetal1}
