# One cell moved into the code memory's halo
set block [ord::get_db_block]
set memory [[$block findInst u_code_memory.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    $inst setLocation [expr {[$memory xMin] + 100000}] [expr {[$memory yMin] - 7560}]
    break
  }
}
