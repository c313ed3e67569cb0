# a clock net whose driver and loads spread wider than max_span_um is split along its longer side, and each
# further part gets a copy of its driver from the same parent net, so no level is added
# the builder clusters gated branches loosely along the macro row, and such leaves broke the
# clock slew limit after routing. Branch nets are split too: in run 16 one BUFx12 drove 14 leaf
# buffers 50 um away or over 89 um, whose inputs then read 120 to 170 ps of slew and whose registers came 40 ps
# after the mean. A branch is split only with eight loads or more, and a net that drives both
# buffers and registers is left alone. Without branches, only leaves are split.
proc split_wide_clock_nets {max_span_um {branches 1} {min_loads 4}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$max_span_um * $units}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        # the tree builder's dummy loads stay on the first part
        continue
      } elseif {[[$iterm getInst] isBlock]} {
        set driver ""
        break
      } else {
        incr buffers [string match BUF* [[[$iterm getInst] getMaster] getName]]
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $sinks] < $min_loads || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {$buffers > 0 && (!$branches || $buffers < [llength $sinks] || $buffers < 8)} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    # the driver counts, because a driver far from a tight cluster gives the same long wire
    lassign [[$driver findITerm Y] getAvgXY] - driver_x driver_y
    lappend xs $driver_x
    lappend ys $driver_y
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$extent <= $limit} {
      continue
    }
    set parts [expr {int(ceil(double($extent) / $limit))}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set parent ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {![llength $group]} {
        continue
      }
      if {$part == 0} {
        set copy $driver
        set part_net $net
      } else {
        # a net split at the tree may be split again after routing, under fresh names
        set index $part
        while {[$block findNet [$net getName]_part$index] ne "NULL"} {
          incr index $parts
        }
        set name [$net getName]_part$index
        set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_[string map {clknet_ {}} $name]]
        set part_net [odb::dbNet_create $block $name]
        $part_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm Y] connect $part_net
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        [lindex $sink 0] connect $part_net
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      $copy setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
      $copy setPlacementStatus PLACED
    }
    incr split
    puts "clock net [$net getName]: [llength $sinks] loads over [format %.1f [expr {double($extent) / $units}]] um in $parts parts"
  }
  puts "clock nets split: $split"
}

# A leaf driver far from its loads' centroid is moved there, and a tree builder's dummy load far from its
# driver is moved next to it. Run 17 read clock slew of 60 to 72 ps at TT on the descriptor queue's
# gated leaves: each BUFx12 sat at a corner of its 15 loads, 35 um from the farthest, under the 40 um
# split span, and its own output slew was 18 ps. The skew check's latest pin sat on a leaf whose dummy
# load clkload162 lay 87 um from its BUFx16f. A leaf is moved when its farthest load is more than
# max_reach_um from the driver and the centroid shortens that reach by a quarter or more.
proc center_leaf_drivers {max_reach_um {dummy_reach_um 10}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  set dummies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend loads $inst
      } elseif {[$inst isBlock] || [string match BUF* [[$inst getMaster] getName]] || [string match *ICG* [[$inst getMaster] getName]]} {
        set leaf 0
      } else {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $x $y]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isFixed]} {
      continue
    }
    lassign [[$driver findITerm Y] getAvgXY] - driver_x driver_y
    foreach load $loads {
      lassign [[lindex [$load getITerms] 0] getAvgXY] - x y
      foreach iterm [$load getITerms] {
        if {[$iterm getNet] eq $net} {
          lassign [$iterm getAvgXY] - x y
        }
      }
      if {abs($x - $driver_x) + abs($y - $driver_y) > $dummy_reach_um * $units} {
        lassign [$driver getLocation] lx ly
        $load setLocation $lx $ly
        $load setPlacementStatus PLACED
        incr dummies
      }
    }
    if {!$leaf || [llength $sinks] < 2} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set center_x [expr {$sum_x / [llength $sinks]}]
    set center_y [expr {$sum_y / [llength $sinks]}]
    set reach 0
    set center_reach 0
    foreach sink $sinks {
      lassign $sink x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
      set center_reach [expr {max($center_reach, abs($x - $center_x) + abs($y - $center_y))}]
    }
    if {$reach <= $max_reach_um * $units || $center_reach > 0.75 * $reach} {
      continue
    }
    lassign [$driver getLocation] lx ly
    $driver setLocation [expr {int($lx + $center_x - $driver_x)}] [expr {int($ly + $center_y - $driver_y)}]
    $driver setPlacementStatus PLACED
    incr moved
    puts [format "clock leaf %s: driver moved to its %d loads' centroid, reach %.1f to %.1f um" [$net getName] [llength $sinks] [expr {double($reach) / $units}] [expr {double($center_reach) / $units}]]
  }
  puts "clock leaf drivers moved: $moved, dummy loads moved: $dummies"
}
