# Scan chain cut at one flop, which now takes its scan input from a net of its own
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect [odb::dbNet_create $block cut_chain]
    break
  }
}
