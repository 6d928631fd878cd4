# Antenna diodes on the lane's inputs
# The abstract that the top places carries no antenna areas, so the top's router never sees the
# gates behind a lane input, while its own wire on that pin can be hundreds of micrometres long.
# Each gate that an input port drives gets an sg13g2_antennanp beside it, joined in the lane's own
# low metal.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set gate [$pin getInst]
    if {[[$gate getMaster] getType] eq "ANTENNACELL"} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master port_diode_$count]
    lassign [$gate getLocation] x y
    $diode setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
}
global_connect
detailed_placement
check_placement
utl::report "Port diodes: $count placed beside the gates of the input ports"
