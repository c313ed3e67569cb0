proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [expr {int([lindex $point 1])}]
    incr sum_y [expr {int([lindex $point 2])}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# A gate whose registers span more than one region is cloned once a region, and every gate is
# placed at the centroid of its registers. The tree builder then balances the gates as sinks of
# the upper tree, and each gated branch below them stays as short as a free leaf.
proc place_clock_gates {region_um} {
  set block [ord::get_db_block]
  set region [ord::microns_to_dbu $region_um]
  set report [open $::stage_dir/reports/clock_gates.rpt w]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set clones 0
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} continue
    set xs [lmap point $sinks {lindex $point 1}]
    set ys [lmap point $sinks {lindex $point 2}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set parts [expr {max(1, int(ceil(double($span) / $region)))}]
    set parts [expr {min($parts, [llength $sinks])}]

    # regions of equal register count along the longer axis
    set groups [split_points $sinks $parts]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_region$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$target findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      lassign [centroid $group] x y
      $target setLocation $x $y
      $target setPlacementStatus PLACED
      puts $report [format "%s registers %d span %.1f um at %.1f %.1f" [$target getName] [llength $group] [ord::dbu_to_microns $span] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr index
    }
  }
  puts $report "gates [llength $gates] clones $clones"
  close $report
  puts "clock gates: [llength $gates] placed at their registers, $clones clones for regions of $region_um um"
}
