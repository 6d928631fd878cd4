# Kariba-COR pad ring

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Supply pads
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Rows
# The bond pads sit outside the pad cells, between the rows and the seal ring.
set seal_ring 70.0
set bond_pad 70.0
set pad_depth 180.0
set row_offset [expr {$seal_ring + $bond_pad}]

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $row_offset

# Pad order
# West and east run from south to north, north and south from west to east.
set pad_order(IO_WEST) {
  pad_ADC_D_0 pad_ADC_D_1 pad_ADC_D_2 pad_ADC_D_3 pad_ADC_D_4 pad_ADC_D_5 pad_ADC_D_6 pad_ADC_D_7
  pad_IOVSS_W pad_ADC_CLK pad_IOVDD_W
  pad_ADC_D_8 pad_ADC_D_9 pad_ADC_D_10 pad_ADC_D_11 pad_ADC_D_12 pad_ADC_D_13 pad_ADC_D_14 pad_ADC_D_15
}
set pad_order(IO_NORTH) {
  pad_SCAN_IN_0 pad_SCAN_IN_1 pad_SCAN_IN_2 pad_SCAN_IN_3 pad_TEST_MODE
  pad_IOVDD_N pad_IOVSS_N
  pad_SCAN_EN pad_SCAN_OUT_0 pad_SCAN_OUT_1 pad_SCAN_OUT_2 pad_SCAN_OUT_3
}
set pad_order(IO_EAST) {
  pad_VDD_E0 pad_VSS_E0 pad_MOSI pad_CS_N pad_SCLK pad_VSS_E1 pad_VDD_E1
  pad_IOVSS_E pad_EPOCH pad_IRQ pad_MISO pad_IOVDD_E
}
set pad_order(IO_SOUTH) {
  pad_VDD_S0 pad_VSS_S0 pad_RST_N pad_IOVSS_S pad_CLK pad_IOVDD_S pad_PPS pad_VDD_S1 pad_VSS_S1
}

# Pad placement
# Each side is spread at an even pitch on a whole micron, centred on its row, so every pair of
# neighbours has a gap for an I/O filler. The kit's supply pads break its rules where they
# abut another pad.
set row_length [expr {[$die dx] / double($dbu) - 2.0 * ($row_offset + $pad_depth)}]
set pad_width 80.0
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
  set count [llength $pad_order($row)]
  set pitch [expr {floor($row_length / $count)}]
  if {$pitch < $pad_width + 1.0} {
    error "$row: $count pads need [expr {$count * ($pad_width + 1.0)}] um of row, the die gives $row_length"
  }
  set first [expr {$row_offset + $pad_depth + ($row_length - $count * $pitch + $pitch - $pad_width) / 2.0}]
  set index 0
  foreach name $pad_order($row) {
    if {[$block findInst $name] eq "NULL"} {
      error "pad instance $name is not in the netlist"
    }
    place_pad -row $row -location [expr {$first + $index * $pitch}] $name
    incr index
  }
}

# Corners and fill
place_corners sg13g2_Corner
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads
# Every pad gets one. place_bondpad also puts each signal port's pin on its bond pad, so the port
# has exactly one pin, as the router needs.
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $pads

# Port pins on Metal5
# place_bondpad draws each port's pin on the bond pad's top layer, TopMetal2. The bond pad is a
# stack from Metal2 to TopMetal2, so a signal port's pin goes on its Metal5 instead, the top
# layer that the specification gives signals; the bond pad itself is unchanged. Supply ports keep
# theirs. All pins are read first, since a destroyed pin's handle may be reused.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes]} {
      lappend signal_pins [list $bterm $bpin $boxes [$bpin getPlacementStatus]]
    }
  }
}
foreach item $signal_pins {
  odb::dbBPin_destroy [lindex $item 1]
}
foreach item $signal_pins {
  lassign $item bterm - boxes status
  set pin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $pin $metal5 {*}$box
  }
  $pin setPlacementStatus $status
}
utl::report "Pad ring: [llength $signal_pins] signal port pins on the bond pads' Metal5"

remove_io_rows
