# Scan chain cut at one top flop, which now takes its scan input from a net that nothing drives
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect [odb::dbNet_create $block cut_chain]
    utl::report "Case: chain cut ahead of [$inst getName]"
    break
  }
}
