# Endpoints of every timing exception of one mode on a routed database
# Variables: ODB, LIBS, SDC (the mode's files, read in order as sign-off reads them), MODE, and
# LIST (optional) for the full endpoint list. Run with openroad -exit.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {ODB LIBS SDC MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "variable $name is not set"
  }
}
set mode $::env(MODE)

# Inputs
foreach file [concat $::env(ODB) $::env(LIBS) $::env(SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
}

# Exceptions held back
# Each exception is recorded with its file and line and left out of the timer, so that every path
# it would remove can still be found. Case analysis and disabled arcs stay in, because they decide
# which paths exist at all in this mode.
set exceptions {}
set cases {}
set held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set kept {set_case_analysis set_disable_timing}

proc site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file extension [dict get $frame file]] eq ".sdc"} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {? ?}
}

proc record {command real args} {
  set entry [list command $command site [site] args $args]
  if {$command in $::held} {
    lappend ::exceptions $entry
    return
  }
  lappend ::cases $entry
  uplevel 1 [list $real {*}$args]
}

foreach command [concat $held $kept] {
  set origin [namespace origin ::$command]
  if {$origin eq "::$command"} {
    rename ::$command ::real_$command
    set origin ::real_$command
  } else {
    rename ::$command {}
  }
  proc ::$command {args} "::record $command $origin {*}\$args"
}

# Constraints
set ::clock_tree_built 1
foreach file $::env(SDC) {
  if {[catch {uplevel #0 [list source $file]} message]} {
    fail "cannot read $file: $message"
  }
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# The command as written, with its continuation lines
proc written {file line} {
  if {$file eq "?"} {
    return ?
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set text ""
  for {set index [expr {$line - 1}]} {$index < [llength $lines]} {incr index} {
    set part [string trim [lindex $lines $index]]
    if {[string index $part end] ne "\\"} {
      append text $part
      break
    }
    append text [string range $part 0 end-1] " "
  }
  return $text
}

proc object_names {objects} {
  lmap object $objects { sta::get_full_name $object }
}

# Path search options of one exception: its -from, -to and -through lists, and the side it acts on
proc searches {command arguments} {
  set options {}
  set sides {max min}
  set groups {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -glob -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
        lappend options $word [lindex $arguments [incr index]]
      }
      -setup {
        set sides max
      }
      -hold {
        set sides min
      }
      -group {
        lappend groups [lindex $arguments [incr index]]
      }
      -comment - -name {
        incr index
      }
    }
  }
  if {$command eq "set_max_delay"} {
    set sides max
  } elseif {$command eq "set_min_delay"} {
    set sides min
  }
  set result {}
  if {$command eq "set_clock_groups"} {
    foreach from $groups {
      foreach to $groups {
        if {$from ne $to} {
          lappend result [list -from $from -to $to] $sides
        }
      }
    }
  } else {
    lappend result $options $sides
  }
  return $result
}

# Endpoints grouped by unit and pin, so that a table row stays short
proc unit_of {pin_name} {
  if {![string match */* $pin_name]} {
    return "port $pin_name"
  }
  set instance [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set pin [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
  set unit [lindex [split $instance /] 0]
  if {[llength [split $instance /]] == 1} {
    regsub {\.[^.]*$} $unit {} unit
    if {$unit eq $instance} {
      set unit top
    }
  }
  return "$unit/*/$pin"
}

set list_handle ""
if {[info exists ::env(LIST)] && $::env(LIST) ne ""} {
  set list_handle [open $::env(LIST) w]
}

# Matches
set failed 0
set excepted [dict create]
set covered 0
foreach entry $exceptions {
  set command [dict get $entry command]
  lassign [dict get $entry site] file line
  set ends [dict create]
  set starts [dict create]
  foreach {options sides} [searches $command [dict get $entry args]] {
    foreach side $sides {
      set path_ends [sta::find_timing_paths -path_delay $side -unconstrained \
                       -group_path_count 100000000 -endpoint_path_count 1 {*}$options]
      foreach path_end $path_ends {
        set end [sta::get_full_name [$path_end pin]]
        dict set ends $end 1
        set start [sta::get_property $path_end startpoint]
        if {$start ne "NULL" && $start ne ""} {
          dict set starts [sta::get_full_name $start] 1
        }
      }
    }
  }
  set where "[file tail $file]:$line"
  set text [written $file $line]
  set count [dict size $ends]
  incr covered $count
  foreach end [dict keys $ends] {
    dict set excepted $end 1
  }
  puts "exception $mode $where endpoints $count startpoints [dict size $starts]"
  puts "  $text"
  set groups [dict create]
  foreach end [dict keys $ends] {
    dict incr groups [unit_of $end]
  }
  foreach group [lsort [dict keys $groups]] {
    puts "  end [format %5d [dict get $groups $group]] $group"
  }
  if {$list_handle ne ""} {
    foreach end [lsort [dict keys $ends]] {
      puts $list_handle "$mode\t$where\tend\t$end"
    }
    foreach start [lsort [dict keys $starts]] {
      puts $list_handle "$mode\t$where\tstart\t$start"
    }
  }
  if {$count == 0} {
    puts "FAIL exception $mode $where matches no endpoint: $text"
    incr failed
  }
}

# Case analysis, which removes paths without being an exception
foreach entry $cases {
  lassign [dict get $entry site] file line
  set pins [object_names [lindex [dict get $entry args] end]]
  puts "case $mode [file tail $file]:$line [dict get $entry command] [lrange [dict get $entry args] 0 end-1] $pins"
}

# Totals against every timing endpoint of the mode
set all_ends [dict create]
foreach side {max min} {
  foreach path_end [sta::find_timing_paths -path_delay $side -unconstrained \
                      -group_path_count 100000000 -endpoint_path_count 1] {
    dict set all_ends [sta::get_full_name [$path_end pin]] 1
  }
}
puts "total $mode exceptions [llength $exceptions] cover $covered endpoints, [dict size $excepted] distinct of [dict size $all_ends]"

if {$list_handle ne ""} {
  close $list_handle
}
if {$failed > 0} {
  puts "FAIL $failed exceptions of mode $mode match nothing"
  exit 1
}
puts "PASS every exception of mode $mode matches at least one endpoint"
