# The gate ahead of SCAN_OUT[2] takes a constant 1 instead of TEST_MODE, so the chain end shows in
# functional mode
set block [ord::get_db_block]
set gate [$block findInst u_scan_out_gate_2]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_scan_out_tie]
set net [odb::dbNet_create $block case_scan_out_high]
[$tie findITerm L_HI] connect $net
[$gate findITerm B] disconnect
[$gate findITerm B] connect $net
utl::report "Case: [$gate getName] no longer held by TEST_MODE"
