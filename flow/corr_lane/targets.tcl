# Floorplan and scan targets of the lane

# Scan-inserted cell area over the core area that macros and halos leave free, at the floorplan
set utilization {0.52 0.60}
# The same with the repair buffers of placement, whose growth past this means a timing problem
set placed_utilization_max 0.70

set halo_um 20

# Master, orientation, core edges that it lies against, side that its signal pins face
set macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist {R0 {north west} south}
  RM_IHPSG13_1P_256x32_c2_bm_bist {MX {south west} north}
}

# Largest distance from an SRAM output pin to the register that it feeds (center to center,
# Manhattan): the halo, two rows and the register's own width
set read_register_reach_um 60

# Port patterns, die edge, corner they crowd into and how far along the edge, pin layer
set pins {
  {clk rst_n bc_* st_rdata* st_rvalid ev_*} {south east 180 Metal2}
  {st_req st_write st_lock st_addr* st_wdata* st_accept scan_* test_mode} {east south 180 Metal3}
}

# Chains: input, output and enable ports
set chains {
  {scan_in scan_out scan_en}
}

set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1
set sram_strap_layer Metal5
