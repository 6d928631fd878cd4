# One more register on every broadcast input of lane 1, so that lane 1 is a cycle late
set block [ord::get_db_block]
set flop_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set lane [$block findInst {u_core.gen_lane\[1\].u_lane}]
if {$lane eq "NULL"} {
  error "no instance u_core.gen_lane\[1\].u_lane"
}
set clock_net [[$lane findITerm clk] getNet]
set reset_net [[$lane findITerm rst_n] getNet]

foreach iterm [$lane getITerms] {
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {![string match bc_* $pin] || $net eq "NULL"} {
    continue
  }
  set flop [odb::dbInst_create $block $flop_master "extra_stage_$pin"]
  set delayed [odb::dbNet_create $block "extra_stage_${pin}_q"]
  $iterm disconnect
  $iterm connect $delayed
  [$flop findITerm D] connect $net
  [$flop findITerm Q] connect $delayed
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect $reset_net
}
