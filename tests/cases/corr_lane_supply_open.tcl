# One flop left off the supply net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
