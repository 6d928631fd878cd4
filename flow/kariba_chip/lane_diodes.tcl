# Antenna diodes on the lane outputs
# The lane's abstract has no antenna areas, so the router sees no diffusion behind a lane output
# and the kit's deck only credits the lane's driver once the upper metal that reaches the pin is
# drawn. Every top gate that a lane output drives gets an sg13g2_antennanp beside it. The lane
# protects the gates behind its own inputs itself.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "corr_lane"} {
    continue
  }
  foreach lane_pin [$lane getITerms] {
    if {![$lane_pin isOutputSignal]} {
      continue
    }
    set net [$lane_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      set gate [$pin getInst]
      if {![$pin isInputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master lane_diode_$count]
      lassign [$gate getLocation] x y
      $diode setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
}
global_connect
detailed_placement
check_placement
utl::report "Lane diodes: $count placed beside the gates that lane outputs drive"

