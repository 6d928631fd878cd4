# Lane targets that the placed lane breaks: utilization window, halo, store orientation, pin
# side, signal layers and read register reach
source [file join [file dirname [info script]] .. .. flow corr_lane targets.tcl]
set utilization {0.30 0.40}
set halo_um 30
dict set macros RM_IHPSG13_1P_256x32_c2_bm_bist {R0 {south west} north}
set pins {
  {clk rst_n bc_* st_rdata* st_rvalid ev_*} {north east 180 Metal2}
  {st_req st_write st_lock st_addr* st_wdata* st_accept scan_* test_mode} {east south 180 Metal3}
}
set signal_layers {Metal1 Metal6}
set read_register_reach_um 5
