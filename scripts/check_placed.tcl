# Placed level against one mode's constraints: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies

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

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}

# Constraints that match nothing
# The constraints are read as sign-off reads them, with the test pins held. OpenSTA only warns
# about a name that matches nothing, so every warning while the file is read is a failure.
unset -nocomplain ::env(LANE_TEST_PINS_FREE)
set sdc $::env(CHECK_SDC)
utl::redirectStringBegin
set read_error [catch {read_sdc $sdc} message]
set read_log [utl::redirectStringEnd]
puts -nonewline $read_log
if {$read_error} {
  fail "constraints: [file tail $sdc] does not read: $message"
}
foreach line [split $read_log \n] {
  if {[regexp {^\[?(Warning|WARNING|Error|ERROR)} $line]} {
    fail "constraints: $line"
  }
}

# Unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  puts $setup_log
  fail "constraints: check_setup reports the lines above"
}

# Macros
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name: placement status [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name: origin ($x, $y) off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macro [$first getName]: overlaps [$second getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply: [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "supply: [$net getName] fails check_power_grid: $message"
  }
}

puts "check_placed [file tail $::env(PLACED_ODB)] [file tail $sdc]: [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
