# usage: ODB=placed.odb openroad -no_init -exit scripts/check_density.tcl
# limit from WALKER_DENSITY_LIMIT, 0.60 unless set
set name check_density
source [file join [file dirname [info script]] check_common.tcl]

set limit 0.60
if {[info exists ::env(WALKER_DENSITY_LIMIT)] && $::env(WALKER_DENSITY_LIMIT) ne ""} {
  set limit $::env(WALKER_DENSITY_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "density limit '$limit' is not a positive number"
}
if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  fail "ODB does not name a readable file"
}
set odb $::env(ODB)
set block [read_block $odb]

# walker region
# synthesis flattens the design, so only the walker's registers and clock gates keep the
# u_front.u_walker. prefix and its logic cells carry generated names. The region is therefore
# the box of the named cells' origins between the 2.5th and 97.5th percentile on each axis.
set prefix u_front.u_walker.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set count [llength $xs]
if {$count < 20} {
  fail "$count cells named $prefix* in $odb"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {int(floor(0.025 * ($count - 1)))}]
set high [expr {int(ceil(0.975 * ($count - 1)))}]
set x0 [lindex $xs $low]
set x1 [lindex $xs $high]
set y0 [lindex $ys $low]
set y1 [lindex $ys $high]
if {$x1 <= $x0 || $y1 <= $y0} {
  fail "walker region is empty"
}
set inside 0
foreach x $xs y $ys {
  incr inside [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# cells with their origin in the region
# fill and decaps are left out, taps are counted because they take sites an ECO cannot use
set cell_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
  incr cells
}

# macros and placement blockages, hard and soft, as one union clipped to the region
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clipped {}
set cuts_x [list $x0 $x1]
set cuts_y [list $y0 $y1]
foreach box $boxes {
  lassign $box bx0 by0 bx1 by1
  set bx0 [expr {max($bx0, $x0)}]
  set by0 [expr {max($by0, $y0)}]
  set bx1 [expr {min($bx1, $x1)}]
  set by1 [expr {min($by1, $y1)}]
  if {$bx1 > $bx0 && $by1 > $by0} {
    lappend clipped [list $bx0 $by0 $bx1 $by1]
    lappend cuts_x $bx0 $bx1
    lappend cuts_y $by0 $by1
  }
}
set cuts_x [lsort -integer -unique $cuts_x]
set cuts_y [lsort -integer -unique $cuts_y]
set blocked 0.0
foreach left [lrange $cuts_x 0 end-1] right [lrange $cuts_x 1 end] {
  foreach bottom [lrange $cuts_y 0 end-1] top [lrange $cuts_y 1 end] {
    foreach box $clipped {
      lassign $box bx0 by0 bx1 by1
      if {$left >= $bx0 && $right <= $bx1 && $bottom >= $by0 && $top <= $by1} {
        set blocked [expr {$blocked + [um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
        break
      }
    }
  }
}
set region_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
set free_area [expr {$region_area - $blocked}]
if {$free_area <= 0} {
  fail "walker region has no free area"
}

set density [expr {$cell_area / $free_area}]
puts "FIGURE walker_density [format %.3f $density]"
set detail "walker region x [format %.2f [um $x0]] to [format %.2f [um $x1]] um, y [format %.2f [um $y0]] to [format %.2f [um $y1]] um, holding $inside of $count cells named $prefix*, and $cells cells of [format %.1f $cell_area] um2 (taps [format %.1f $tap_area] um2, [format %.3f [expr {($cell_area - $tap_area) / $free_area}]] without them) on [format %.1f $free_area] um2 ([format %.1f $region_area] um2 less [format %.1f $blocked] um2 of macros and blockages), limit [format %.2f $limit], on $odb"
if {$density > $limit} {
  fail "walker density [format %.3f $density], $detail"
}
puts "$name PASS: walker density [format %.3f $density], $detail"
