# Instance boxes of a placed level for flow/common/save_image.py, one line each: class and box in um
# A flop is classed by the unit whose name it carries, other logic as logic, and cells that the
# flow added (port and repair buffers) as buffers.

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set units $::env(PICTURE_UNITS)

set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out [format "die %.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    set class macro
  } elseif {[regexp {^(input|output|place|fanout|rebuffer|split|hold|wire)[0-9]} $name]} {
    set class buffer
  } elseif {[regexp {df|dl} [$master getName]]} {
    set class flop
    foreach unit $units {
      if {[string match "${unit}.*" $name]} {
        set class $unit
        break
      }
    }
  } else {
    set class logic
  }
  set box [$inst getBBox]
  puts $out [format "%s %.2f %.2f %.2f %.2f" $class [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        continue
      }
      puts $out [format "pin %.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
close $out
