# Static currents in every segment and via of one level's power grid, at the typical corner

file mkdir $::env(OUT_DIR)
set stem [file join $::env(OUT_DIR) $::env(LEVEL)]

# Cell supply pins
# The solver joins every rectangle of an instance's supply pin to one node through 1 mOhm, so the
# VSS fingers of a scan flip-flop short the 16.8 um of followpin rail under it. A row of cells then
# carries grid current between via stacks at a small part of the rail's real resistance, and the
# short stretches of rail between two cells' fingers take all of it. So every standard cell is
# analyzed on a copy of its master whose supply pins keep only the rail rectangle, and its current
# enters the rail at the middle of the cell. The copies keep the masters' names, so the timing and
# power models still apply.
set rail_db [odb::dbDatabase_create]
odb::read_db $rail_db $::env(ODB)
set rail_lib [odb::dbLib_create $rail_db rail_pins [$rail_db getTech] /]
set copies [dict create]
foreach inst [[[$rail_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $copies $name]} {
    set copy [odb::dbMaster_create $rail_lib $name]
    $copy setType [$master getType]
    $copy setWidth [$master getWidth]
    $copy setHeight [$master getHeight]
    $copy setSite [$master getSite]
    foreach mterm [$master getMTerms] {
      set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set rail ""
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {$rail eq "" || [$box getDX] > [$rail getDX]} {
            set rail $box
          }
        }
      }
      odb::dbBox_create [odb::dbMPin_create $term] [$rail getTechLayer] \
        [$rail xMin] [$rail yMin] [$rail xMax] [$rail yMax]
    }
    $copy setFrozen
    dict set copies $name $copy
  }
  if {![$inst swapMaster [dict get $copies $name]]} {
    utl::error CHK 2 "[$inst getName] cannot take the rail-pin copy of $name"
  }
}
odb::write_db $rail_db $stem.rail_pins.odb
utl::report "[dict size $copies] cell masters reduced to their rail pins"

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $stem.rail_pins.odb
read_sdc $::env(SDC)

# Parasitics
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Activity
# Vector-less until the workload's activity is at hand. The correlator's datapath toggles in
# most cycles, so every net takes 20% rather than the customary 10%. At the chip the timer
# gives NaN for an activity set before its first power run (through the forwarded ADC_CLK),
# so the defaults are computed once first.
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.2}]
sta::redirect_string_begin
report_power
sta::redirect_string_end
set_power_activity -global -activity $activity

sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
puts $power_report
regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_watts
regexp {\nPad\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> pad_watts
if {![string is double -strict $total_watts] || ![string is double -strict $pad_watts] || $total_watts != $total_watts} {
  utl::error CHK 1 "power estimate is not a number ($total_watts W)"
}
set total_watts [expr {$total_watts - $pad_watts}]

# Pads and hardened lanes
# The pads' own current is left out, as in the IR-drop check. The lane's timing view carries no
# power, so each lane instance is given the total of the lane's own run.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
if {[info exists ::env(LANE_POWER_FILE)]} {
  set handle [open $::env(LANE_POWER_FILE)]
  set lane_watts [string trim [read $handle]]
  close $handle
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_lane"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $lane_watts
      set total_watts [expr {$total_watts + $lane_watts}]
    }
  }
}

set supply [expr {[info exists ::env(SUPPLY)] ? $::env(SUPPLY) : 1.2}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net {VDD VSS} {
  analyze_power_grid -net $net -enable_em -em_outfile $stem.$net.current.csv \
    -voltage_file $stem.$net.voltage.csv
}

set handle [open $stem.power.txt w]
puts $handle $total_watts
close $handle
utl::report [format "%s: %.2f mW at %.0f%% activity, %s" $::env(LEVEL) [expr {1000 * $total_watts}] \
  [expr {100 * $activity}] $parasitics]
