# The lockup latch in chain 0 bypassed: the first falling-edge flop takes the rising-edge flop's
# output straight, as the chain was stitched before lockups were added
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0]
if {$latch eq "NULL"} {
  utl::error FLW 990 "Case: no scan_lockup_0 in the chip"
}
set d_net [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $d_net
    utl::report "Case: lockup bypassed ahead of [[$iterm getInst] getName]"
  }
}
odb::dbInst_destroy $latch
