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
