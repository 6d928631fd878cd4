# Rows stop at every macro's halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# cut_rows leaves a row whole where it has already been cut at a second macro's halo: at the chip,
# three rows ran along lane 0's south edge from the upper sample buffer's halo to lane 1's, and
# their Metal1 rail lay 0.22 um inside lane 0. Any row piece that still meets a halo is cut here
# to the parts outside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] \
    [expr {[$box yMin] - round($halo_y * $dbu)}] [expr {[$box xMax] + round($halo_x * $dbu)}] \
    [expr {[$box yMax] + round($halo_y * $dbu)}]]
}

set recut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  # The row's free spans, in sites
  set site [$row getSite]
  set site_width [$site getWidth]
  set spans [list [list [$box xMin] [$box xMax]]]
  set touched 0
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 >= $y1 || $ky1 <= $y0} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$kx0 >= $sx1 || $kx1 <= $sx0} {
        lappend next $span
        continue
      }
      set touched 1
      if {$kx0 > $sx0} {
        lappend next [list $sx0 [expr {$sx0 + (($kx0 - $sx0) / $site_width) * $site_width}]]
      }
      if {$kx1 < $sx1} {
        set start [expr {$sx0 + (($kx1 - $sx0 + $site_width - 1) / $site_width) * $site_width}]
        lappend next [list $start $sx1]
      }
    }
    set spans $next
  }
  if {!$touched} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set piece 0
  foreach span $spans {
    lassign $span sx0 sx1
    set sites [expr {($sx1 - $sx0) / $site_width}]
    if {$sites < 1} {
      continue
    }
    odb::dbRow_create $block ${name}_cut$piece $site $sx0 $y0 $orient HORIZONTAL $sites $site_width
    incr piece
  }
  incr recut
}
utl::report "Rows: $recut row pieces cut again at a macro's halo"
