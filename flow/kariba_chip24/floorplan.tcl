# Derivative floorplan: four lanes in the quadrants, the top logic in the channels between them
#
# Core size. The first pass takes a square core of 2,207.52 um (73 x 30.24 um, on the 0.48 um
# site and 3.78 um row grid), the estimate of the 52% rule, until the freeze run fixes it. Four
# lanes of 941.76 x 941.22 um leave a cross of two channels:
#   2,207.52 - 2 x 941.76 = 324.00 um (upright)
#   2,207.52 - 2 x 941.22 = 325.08 um (across)
# Every lane's port corner meets the others at the crossing in the middle. The sample buffers
# take the two arms of the across channel, each against its core edge with its pins down toward
# a spine, so the pair no longer stands one above the other as in the release.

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
# Lane 0 north-west in R0, lane 1 north-east in MY, lane 2 south-east in R180 and lane 3
# south-west in MX. The drawn copy has its ports at its south-east corner, so the mirroring
# brings every port corner to the crossing.
set lanes [instances_of corr_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 940 "Floorplan: expected 4 corr_lane instances, found [llength $lanes]"
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set lane_places [list \
  [list $core_west [expr {$core_north - $lane_height}] R0] \
  [list [expr {$core_east - $lane_width}] [expr {$core_north - $lane_height}] MY] \
  [list [expr {$core_east - $lane_width}] $core_south R180] \
  [list $core_west $core_south MX]]
foreach lane $lanes place $lane_places {
  lassign $place x y orientation
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orientation
}

set channel_west [expr {$core_west + $lane_width}]
set channel_east [expr {$core_east - $lane_width}]
set channel_south [expr {$core_south + $lane_height}]
set channel_north [expr {$core_north - $lane_height}]
if {$channel_east - $channel_west < 250.0 || $channel_north - $channel_south < 250.0} {
  utl::error FLW 941 "Floorplan: channels of [expr {$channel_east - $channel_west}] and\
    [expr {$channel_north - $channel_south}] um leave no room for the buffers and their spines"
}
utl::report [format "Floorplan: lanes %.2f x %.2f um, channels %.2f and %.2f um" \
  $lane_width $lane_height [expr {$channel_east - $channel_west}] [expr {$channel_north - $channel_south}]]

# Lane pins at the crossing
# The drawn copy's ports sit on its south edge from 772 to 916 um (broadcast, clock and reset,
# then the read side) and on its east edge from 10 to 169 um (scan, then the request side). They
# are read from the lane's master, so the fences below follow a new lane abstract.
set lane_master [[lindex $lanes 0] getMaster]
set pin_west $lane_width
set pin_east 0.0
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    set pin_west [expr {min($pin_west, [$box xMin] / double($dbu))}]
    set pin_east [expr {max($pin_east, [$box xMax] / double($dbu))}]
  }
}
set pins_from_channel [expr {$lane_width - $pin_west}]
utl::report [format "Floorplan: lane pins on the channel edges from %.2f to %.2f um of the crossing" \
  [expr {$lane_width - $pin_east}] $pins_from_channel]

# Sample buffers
# Each buffer has every signal pin on its bottom edge. Bank 0 stands against the west core edge
# and bank 1 against the east, both in R0 and 20 um under the north lanes, so that their pins
# face a spine below them. The north lanes' broadcast pins come down just past each buffer's
# inner end, so about a dozen of their wires turn toward the crossing in the 20 um between.
set halo 10.0
set buffers [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $buffers] != 2} {
  utl::error FLW 942 "Floorplan: expected 2 sample buffers, found [llength $buffers]"
}
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height
set buffer_south [expr {$channel_north - 2.0 * $halo - $buffer_height}]
place_macro -macro_name [[lindex $buffers 0] getName] -location [list $core_west $buffer_south] \
  -orientation R0
# place_macro moves a macro up to half a micron to put its pins on the tracks, which took
# bank 1 0.1 um past the core's east edge, so it is asked for 1 um inside.
place_macro -macro_name [[lindex $buffers 1] getName] \
  -location [list [expr {$core_east - $buffer_width - 1.0}] $buffer_south] -orientation R0
set spine_north [expr {$buffer_south - $halo}]
set spine_south [expr {$channel_south + $halo}]
utl::report [format "Floorplan: spines of %.2f um under the buffers" [expr {$spine_north - $spine_south}]]

foreach macro [concat $lanes $buffers] {
  $macro setPlacementStatus FIRM
}

# Fences
# Fences hold the units where the data flow wants them during global placement, and are
# released before legalization (release_fences.tcl). They are exclusive because the detailed
# placer keeps every other cell out of any region anyway.
proc fence {name patterns x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 943 "Fence $name: no instance matches $patterns"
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

set crossing_west [expr {$channel_west + 13.0}]
set crossing_east [expr {$channel_east - 13.0}]
set middle [expr {($channel_south + $channel_north) / 2.0}]

# S1 banks
# Each lane's bank sits in the channel rows beside that lane's broadcast pins, which the
# mirroring puts on the channel's north edge for lanes 0 and 1 and on its south edge for lanes 2
# and 3.
# The banks stop short of the upright channel, which carries the store buses, and of the
# buffers' halos.
set station_depth 150.0
set west_stations [list [expr {$core_west + $buffer_width + $halo}] [expr {$channel_west - 5.0}]]
set east_stations [list [expr {$channel_east + 5.0}] [expr {$core_east - $buffer_width - 1.0 - $halo}]]
foreach index {0 1 2 3} xs [list $west_stations $east_stations $east_stations $west_stations] \
    north [list 1 1 0 0] {
  lassign $xs x0 x1
  if {$north} {
    set y0 [expr {$channel_north - $station_depth}]
    set y1 [expr {$channel_north - $halo}]
  } else {
    set y0 [expr {$channel_south + $halo}]
    set y1 [expr {$channel_south + $station_depth}]
  }
  fence station_$index [list "u_core?gen_lane*${index}*.u_station/*"] $x0 $y0 $x1 $y1
}

# Crossing
# The buffer spine (bank multiplexer, S0 and the address multiplexers), the sequencer, the four
# store-bus arbiters, the dump registers and the reset synchronizer fill the upright channel
# between the request-side pins of the four lanes, which face it from y 1,127 to 1,791 um.
fence crossing {u_core?u_spine/* u_core?u_sequencer/* u_core?gen_lane*u_arbiter/* u_core?dump_*
  u_core?u_reset_sync*} \
  $crossing_west [expr {$channel_south - 170.0}] $crossing_east [expr {$channel_north + 170.0}]

# West spine: capture by the converter pads, and bank 0's tie cells along its pins
fence west_spine {u_core?u_capture/* u_core?u_buffer_0.u_macro_*} \
  [expr {$core_west + $halo}] $spine_south [expr {[lindex $west_stations 0] - $halo}] $spine_north

# LMS engine in the south arm, below the crossing
set engine_north [expr {$channel_south - 175.0}]
fence engine {u_core?u_lms/*} \
  $crossing_west [expr {$engine_north - 560.0}] $crossing_east $engine_north

# MISO register
# It drives the MISO pad, which stands beside lane 1 on the east edge. The east spine's last
# rows against the core edge are the nearest free rows to it.
fence miso {u_core?u_spi_frontend/miso$_*} \
  [expr {$core_east - 40.0}] $spine_south $core_east $spine_north

# Host side in the east spine, with bank 1's tie cells along its pins
fence host {u_core?u_registers/* u_core?u_pps/* u_core?u_epoch/* u_core?u_spi_frontend/*
  u_core?u_spi_bridge/* u_core?u_buffer_1.u_macro_*} \
  [expr {[lindex $east_stations 1] + $halo}] $spine_south [expr {$core_east - 42.0}] $spine_north

# The gates ahead of SCAN_OUT sit at the north end of the upright channel, the nearest rows to
# the north pads.
fence north {u_scan_out_gate_*} \
  $channel_west [expr {$core_north - 60.0}] $channel_east $core_north
