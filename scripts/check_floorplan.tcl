# Placed level and its flow settings against the floorplan and scan targets

source $::env(TARGETS)
read_db $::env(PLACED_ODB)
if {[info exists ::env(MUTATION)]} {
  source $::env(MUTATION)
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc note {text} {
  puts "     $text"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_sequential {master} {
  return [regexp {^sg13g2_(s?dfr|sdfbb|dfbb)} [$master getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Logic cells, ties included: no fill, tap or macro
proc logic_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {fill|decap} [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc free_area {block halo} {
  set core [$block getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([um [$box xMin]] - $halo, [um [$core xMin]])}]
    set y0 [expr {max([um [$box yMin]] - $halo, [um [$core yMin]])}]
    set x1 [expr {min([um [$box xMax]] + $halo, [um [$core xMax]])}]
    set y1 [expr {min([um [$box yMax]] + $halo, [um [$core yMax]])}]
    set area [expr {$area - ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# Loads of a net, past the repeaters that the flow inserted
proc loads_past_repeaters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_past_repeaters [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach port [$net getBTerms] {
    lappend found $port
  }
  return $found
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set free [free_area $floorplan_block $halo_um]
set scan_ratio [expr {[logic_area $floorplan_block] / $free}]
note [format "utilization at the floorplan %.3f of %.0f um2 free" $scan_ratio $free]
lassign $utilization low high
if {$scan_ratio < $low || $scan_ratio > $high} {
  fail [format "utilization: %.3f at the floorplan, target %s to %s" $scan_ratio $low $high]
}
set placed_ratio [expr {[logic_area $block] / [free_area $block $halo_um]}]
note [format "utilization after placement %.3f" $placed_ratio]
if {$placed_ratio > $placed_utilization_max} {
  fail [format "utilization: %.3f after placement, over %s" $placed_ratio $placed_utilization_max]
}

# Macros and keep-outs
foreach halo $::env(MACRO_PLACE_HALO) {
  if {$halo != $halo_um} {
    fail "keep-out: the flow's macro halo is $::env(MACRO_PLACE_HALO) um, target $halo_um"
  }
}
set micron [$block getDbUnitsPerMicron]
set tolerance [expr {$micron}]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $macros [$master getName]]} {
    fail "macro $name: [$master getName] has no target"
    continue
  }
  lassign [dict get $macros [$master getName]] orientation edges facing
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name: orientation [$inst getOrient], target $orientation"
  }

  set box [$inst getBBox]
  foreach edge $edges {
    set gap [dict get [list \
      north [expr {[$core yMax] - [$box yMax]}] south [expr {[$box yMin] - [$core yMin]}] \
      east [expr {[$core xMax] - [$box xMax]}] west [expr {[$box xMin] - [$core xMin]}]] $edge]
    if {$gap > $tolerance} {
      fail "macro $name: [format %.2f [um $gap]] um from the $edge core edge"
    }
  }

  # The side that the signal pins face, from where their shapes lie in the placed macro
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set below 0
  set total 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    incr below [expr {[$pin_box yMax] < $middle}]
    incr total
  }
  set side [expr {2 * $below > $total ? "south" : "north"}]
  if {$side ne $facing} {
    fail "macro $name: signal pins face $side, target $facing"
  }

  # Read registers beside the output pins
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach load [loads_past_repeaters [$iterm getNet]] {
      if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set load_box [[$load getInst] getBBox]
      set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)
                          + abs(([$load_box yMin] + [$load_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
      set worst [expr {max($worst, $distance)}]
      if {[um $distance] > $read_register_reach_um} {
        fail "macro $name: [[$load getInst] getName] lies [format %.1f [um $distance]] um from [[$iterm getMTerm] getName], target $read_register_reach_um"
      }
    }
  }
  note [format "macro %s: read registers within %.1f um of their pins" $name [um $worst]]

  lappend macro_boxes $name [list \
    [expr {[$box xMin] - $halo_um * $micron}] [expr {[$box yMin] - $halo_um * $micron}] \
    [expr {[$box xMax] + $halo_um * $micron}] [expr {[$box yMax] + $halo_um * $micron}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name keepout} $macro_boxes {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "keep-out: [$inst getName] lies within $halo_um um of $name"
    }
  }
}

# Pin sides
foreach {patterns rule} $pins {
  lassign $rule side corner reach layer
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      incr matched [string match $pattern $name]
    }
    if {!$matched} {
      continue
    }
    set pin [lindex [$port getBPins] 0]
    if {$pin eq ""} {
      fail "pin $name: not placed"
      continue
    }
    set box [lindex [$pin getBoxes] 0]
    set on_side [dict get [list \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
      west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] $side]
    set distance [dict get [list \
      east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] $corner]
    if {!$on_side} {
      fail "pin $name: not on the $side edge"
    } elseif {[um $distance] > $reach} {
      fail "pin $name: [format %.1f [um $distance]] um from the $corner end of the $side edge, target $reach"
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      fail "pin $name: on [[$box getTechLayer] getName], target $layer"
    }
  }
}

# Chains
# Follow each chain from its input through repeaters to one scan input after another, and
# hold it to the flops of the design: every flop is a scan flop, on one chain, once.
set flops {}
foreach inst [$block getInsts] {
  if {[is_sequential [$inst getMaster]]} {
    dict set flops [$inst getName] 0
  }
}
foreach chain $chains {
  lassign $chain scan_in scan_out scan_en
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set last ""
  while {1} {
    set scan_loads {}
    set reached_out 0
    foreach load [loads_past_repeaters $net] {
      if {[string match *dbBTerm* $load]} {
        incr reached_out [expr {[$load getName] eq $scan_out}]
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend scan_loads [$load getInst]
      }
    }
    if {$reached_out} {
      break
    }
    if {[llength $scan_loads] != 1} {
      fail "chain $scan_in: [llength $scan_loads] scan inputs follow [expr {$last eq "" ? $scan_in : [$last getName]}]"
      break
    }
    set last [lindex $scan_loads 0]
    if {[dict exists $flops [$last getName]] && [dict get $flops [$last getName]]} {
      fail "chain $scan_in: [$last getName] appears twice"
      break
    }
    dict set flops [$last getName] 1
    incr length
    set net [[$last findITerm Q] getNet]
  }
  note "chain $scan_in -> $scan_out: $length flops"

  # A synchronizer's first stage drives only the next flop's D, and must not end a chain
  if {$last ne ""} {
    set functional {}
    foreach load [loads_past_repeaters [[$last findITerm Q] getNet]] {
      if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] ne "SCD"} {
        lappend functional $load
      }
    }
    if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
      fail "chain $scan_in: ends on [$last getName], which feeds only one flop like a synchronizer's first stage"
    }
  }

  set enabled {}
  foreach load [loads_past_repeaters [[$block findBTerm $scan_en] getNet]] {
    if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
      dict set enabled [[$load getInst] getName] 1
    }
  }
  dict for {name on_chain} $flops {
    if {$on_chain && ![dict exists $enabled $name]} {
      fail "chain $scan_in: $name does not take $scan_en"
    }
  }
}
dict for {name on_chain} $flops {
  if {!$on_chain} {
    fail "chain: $name ([[[$block findInst $name] getMaster] getName]) is on no chain"
  }
}

# Routing layers
lassign $signal_layers lowest highest
if {$::env(MIN_ROUTING_LAYER) ne $lowest || $::env(MAX_ROUTING_LAYER) ne $highest} {
  fail "layers: the flow routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target $lowest to $highest"
}
set tech [[ord::get_db] getTech]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
            fail "layers: supply pin of [$net getName] on [[$box getTechLayer] getName], target $supply_pin_layer"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
      fail "layers: [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $sram_strap_layer} {
          continue
        }
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]
            && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
          incr straps
        }
      }
    }
  }
  note "macro [$inst getName]: $straps supply straps on $sram_strap_layer"
  if {$straps == 0} {
    fail "layers: no $sram_strap_layer supply strap crosses [$inst getName]"
  }
}

puts "check_floorplan [file tail $::env(PLACED_ODB)]: [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
