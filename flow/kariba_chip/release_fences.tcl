# Release the fences before legalization
# The fences have done their work once global placement has put each unit in its box. The
# detailed placer legalizes region members with its group packer, which drove the centre's
# cells to the fence ends and left the LMS engine twice its placed wire length (average move
# 107 um, up to 560 um). Without the regions every cell is legalized where it stands.
# Each fence's box stays on the block as a property, for the placement report.
set block [ord::get_db_block]
set released {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    odb::dbStringProperty_create $block "fence_[$group getName]" \
      "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  lappend released [$group getName]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
utl::report "Fences released before legalization: [join $released {, }]"

# The crossing square between the channels, where the three lanes' port corners meet, is kept free
# of cells from legalization on, since every bus of the three lanes turns through it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "corr_lane" ? $inst : [continue]}}] 0]
set lane_box [$lane getBBox]
set lane_width [$lane_box getDX]
set lane_height [$lane_box getDY]
set square [list [expr {[$core xMin] + $lane_width}] [expr {[$core yMin] + $lane_height}] \
  [expr {[$core xMax] - $lane_width}] [expr {[$core yMax] - $lane_height}]]
odb::dbBlockage_create $block {*}$square
utl::report "Crossing square kept free: [lmap v $square {expr {$v / double($dbu)}}] um"
