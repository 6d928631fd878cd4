# Chip floorplan: three lanes, sample buffers and unit fences
#
# Core size. The lanes fill three quadrants of a square core and meet at its centre, with a
# channel between each pair for their port pins (lane die 941.76 x 941.22 um):
#   side = 2 x 941.76 + 203.04 = 2 x 941.22 + 204.12 = 2,086.56 um
# The side is a whole number of 30.24 um, the common multiple of the 0.48 um site and the
# 3.78 um row, so both channels stay on the placement grid (423 sites wide, 54 rows tall). The
# horizontal channel then has room for the host units by the east pads and the buses to lanes 1
# and 2. The south-west quadrant is free of lanes and takes the sample buffers and the top logic.
# The die adds 355 um a side for the core ring, the pads, the bond pads and the seal ring (see
# the bonding table), 2,796.96 um square.
# With channels of 143 um, all three lanes' ports and the buses met at the crossing in a space
# that global routing filled once antenna repair had placed its diodes: nets between lane 2's
# arbiter and the host side then went round lane 2 through the core ring's margin (3 mm, setup
# -2.73 ns). The channels are 203 um since.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lanes
# Lane i takes the north-west, north-east and south-east quadrant in turn. The drawn copy has
# its ports at the south-east corner, and the mirroring brings every port corner to the centre.
set lanes [instances_of corr_lane]
if {[llength $lanes] != 3} {
  utl::error FLW 920 "Floorplan: expected 3 corr_lane instances, found [llength $lanes]"
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set lane_places [list \
  [list $core_west [expr {$core_north - $lane_height}] R0] \
  [list [expr {$core_east - $lane_width}] [expr {$core_north - $lane_height}] MY] \
  [list [expr {$core_east - $lane_width}] $core_south R180]]
foreach lane $lanes place $lane_places {
  lassign $place x y orientation
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orientation
}

set channel_west [expr {$core_west + $lane_width}]
set channel_east [expr {$core_east - $lane_width}]
set channel_south [expr {$core_south + $lane_height}]
set channel_north [expr {$core_north - $lane_height}]
if {$channel_east - $channel_west < 100.0 || $channel_north - $channel_south < 100.0} {
  utl::error FLW 921 "Floorplan: channels of [expr {$channel_east - $channel_west}] and\
    [expr {$channel_north - $channel_south}] um are too narrow for the lane ports"
}
utl::report [format "Floorplan: lanes %.2f x %.2f um, channels %.2f and %.2f um" \
  $lane_width $lane_height [expr {$channel_east - $channel_west}] [expr {$channel_north - $channel_south}]]

# Sample buffers
# Both buffers have every signal pin on their bottom edge. They are stacked against the west
# core edge right under lane 0, the upper one in R0 and the lower one in MX, so that both pin
# rows face the spine between them. The spine's east end is then close to the centre.
# The buffers block every routing layer across their width, so all of the spine's wiring (both
# read and write words, the sequencer and the sample counter) has to fit between them and leave
# through the east end. At 80 um global routing overflowed by about 9,800 tracks there.
set halo 10.0
set spine 160.0
set buffers [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $buffers] != 2} {
  utl::error FLW 922 "Floorplan: expected 2 sample buffers, found [llength $buffers]"
}
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height
set spine_north [expr {$channel_north - $halo - $buffer_height}]
set spine_south [expr {$spine_north - $spine}]
set spine_east [expr {$core_west + $buffer_width}]
foreach {buffer y orientation} [list \
    [lindex $buffers 1] $spine_north R0 \
    [lindex $buffers 0] [expr {$spine_south - $buffer_height}] MX] {
  place_macro -macro_name [$buffer getName] -location [list $core_west $y] -orientation $orientation
}

foreach macro [concat $lanes $buffers] {
  $macro setPlacementStatus FIRM
}

# Fences
# The placer would spread the units over the free quadrant by wire length alone. Fences hold
# the spine units between the buffers, S1, the store-bus arbiters and the LMS engine beside
# the three port corners, and the host side in the channel by the east pads. They are
# exclusive because the detailed placer keeps every other cell out of any region anyway.
proc fence {name patterns x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 923 "Fence $name: no instance matches $patterns"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "Fence %s: %d instances in %.0f x %.0f um" $name [llength $members] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

fence spine {u_core?u_capture/* u_core?u_spine/* u_core?u_sequencer/*} \
  $core_west [expr {$spine_south + 2.0}] $spine_east [expr {$spine_north - 2.0}]

# The centre strip runs south from the channel crossing along lane 2's west edge to the core's
# south edge. At 800 um it was 58% full after repair and the legalizer moved engine cells by up
# to 560 um, so it takes the whole height, about 50% full.
set centre_west [expr {$spine_east + $halo + 5.0}]
set centre_south $core_south
fence centre {u_core?u_lms/* u_core?gen_lane*u_arbiter/* u_core?gen_lane*u_station/*} \
  $centre_west $centre_south $channel_east $channel_north

set east_length 650.0
fence east {u_core?u_registers/* u_core?u_pps/* u_core?u_epoch/* u_core?u_spi_frontend/*
  u_core?u_spi_bridge/*} \
  [expr {$core_east - $east_length}] [expr {$channel_south + $halo}] \
  $core_east [expr {$channel_north - $halo}]

# The gates ahead of SCAN_OUT sit at the north end of the channel between lanes 0 and 1, the
# nearest rows to the north pads, so that each drives the shortest run to its pad.
fence north {u_scan_out_gate_*} \
  $channel_west [expr {$core_north - 60.0}] $channel_east $core_north
