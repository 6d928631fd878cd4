# Supply-pad straps drawn again on a routed database, with the slits of supply_pads.tcl
# The chip of 484da37 was routed with straps up to 80 um wide, which sign-off's DRC failed on
# TopMetal1 and TopMetal2 (Slt.c, 30 um). Signals use Metal1 to Metal5 only, so the straps and
# their TopVia2 arrays can be taken out and laid again without routing anything.
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]

set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    lappend pads [$inst getBBox]
  }
}

set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set ours 0
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via ne "NULL" && [string match supply_pad_via_* [$via getName]]} {
          set ours 1
        }
        continue
      }
      if {[$wire getWireShapeType] ne "STRIPE" || [[$wire getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
        continue
      }
      foreach pad $pads {
        if {[$wire xMax] > [$pad xMin] && [$wire xMin] < [$pad xMax] &&
            [$wire yMax] > [$pad yMin] && [$wire yMin] < [$pad yMax]} {
          set ours 1
        }
      }
    }
    if {$ours} {
      odb::dbSWire_destroy $swire
      incr removed
    }
  }
}
utl::report "supply pads: $removed straps and via arrays taken out"

source $::env(CHIP_FLOW)/supply_pads.tcl

write_db $::env(ECO_ODB)
