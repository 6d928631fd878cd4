# Lane memories, drawn as the north-west copy
# Both SRAMs have every signal pin on their bottom edge. The code memory spans the north edge in
# R0, so its pins face south onto the logic. The channel store lies along the south edge at the
# west end, away from the port corner, and is turned MX so that its pins face north.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($micron)}]
set core_south [expr {[$core yMin] / double($micron)}]
set core_north [expr {[$core yMax] / double($micron)}]

proc lane_macro {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Lane floorplan: expected one $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

set code_memory [lane_macro $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
set code_height [expr {[[$code_memory getMaster] getHeight] / double($micron)}]
place_macro -macro_name [$code_memory getName] \
  -location [list $core_west [expr {$core_north - $code_height}]] \
  -orientation R0

set channel_store [lane_macro $block RM_IHPSG13_1P_256x32_c2_bm_bist]
place_macro -macro_name [$channel_store getName] \
  -location [list $core_west $core_south] \
  -orientation MX

foreach macro [list $code_memory $channel_store] {
  $macro setPlacementStatus FIRM
}
