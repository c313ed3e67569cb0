# Clock skew trim of the routed tree, by resizing only
# usage: INPUT=db.odb SPEF=db.spef OUTPUT=trimmed.odb STAGE_DIR=dir openroad -no_init -exit trim.tcl
# (make trim-trial), or SPEF=placement on a tree stage's database (make tree-trim-trial). Run 21 ran it
# inside the hold stage; its size changes moved pins, the nets routed again spread the tree to 84.1 ps
# at SS and 79.2 ps at FF (runs/run21_skew_trim.rst), and it is not part of the flow.
#
# The tree stage balances branches and leaves on placement parasitics, and routing moves them apart:
# run 20 read 42.6 ps of skew at SS and 46.6 ps at FF after the tree, 85.2 and 76.8 ps once routed, and
# 72.3 and 64.3 ps after the repair stage, against the specification's 60 and 40 ps. Here, on the
# extracted parasitics of the routed database, each buffer or clock gate of the clock's tree, top down,
# whose sinks all lie on one side of the target (the mean arrival of every register and macro clock
# pin) at either corner and whose mean is more than a window off it, and then each leaf driver more
# than its window off, takes the size and threshold flavor of its family (BUF or ICG, LVT or SLVT) that
# brings the mean arrival of its sinks nearest the targets, the offsets at SS and FF each counted
# against that corner's budget, as long as no sink's slew then exceeds the larger of the slew limit
# and its worst sink slew before. Both corners count: a trim on FF alone (run 20's database) cut the
# FF skew from 64.3 to 41.8 ps and left 72.6 ps at SS, because its small buffers slow down more at SS.
# No cell is added or removed, and only the SRAM clock copies that move one level down (below) change
# their nets' pins, so the extracted parasitics stay valid elsewhere; the resized cells' nets and the
# moved copies' nets are routed again. Arrivals are nominal, without the on-chip variation
# derates, as in the project's skew check.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/balance.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $design_dir/clock.tcl
# on placement estimates, the clock wires take the resistance and capacitance per micron of run 22's
# extracted upper tree, which predicted its routed leaf arrivals with a spread of 7.3 ps against
# 11.3 ps for the tree stage's M5 figures (runs/run23_tree_trim.rst)
set clock_trim_estimated [expr {$::env(SPEF) eq "placement"}]
if {$clock_trim_estimated} {
  set_wire_rc -clock -resistance 0.036 -capacitance 0.16
  estimate_parasitics -placement
} else {
  read_parasitics $::env(SPEF)
}
unset_timing_derate

# on estimates, a swapped or reconnected cell's nets are estimated again at once, because the timer
# otherwise keeps their old wires: run 22's tree read 129.4 ps at SS once estimated again after a pass
# that the timer had read at 87.4 ps
proc clock_trim_refresh {inst} {
  if {!$::clock_trim_estimated} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach sta_net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] {
      est::estimate_parasitic_net $sta_net
    }
  }
}

proc clock_trim_walk {net path} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|ICG)} $master] && $pin in {A CLK}} {
      set output [clock_output_net $inst]
      if {$output eq "NULL"} {
        continue
      }
      set name [$inst getName]
      lappend ::clock_trim_order [list [llength $path] $name]
      dict set ::clock_trim_sinks $name {}
      clock_trim_walk $output [concat $path [list $name]]
    } elseif {([$inst isBlock] && $pin in {clk rclk wclk}) || (![$inst isBlock] && $pin eq "CLK" && ![string match ICG* $master])} {
      set sta_pin [get_pins [$inst getName]/$pin]
      lappend ::clock_trim_all $sta_pin
      foreach node $path {
        dict lappend ::clock_trim_sinks $node $sta_pin
      }
    }
  }
}

# nominal arrivals with both corners loaded: the late rising arrival is the slow corner's and the early
# one the fast corner's, since a clock pin has a single path
proc clock_trim_stats {pins} {
  set slow_sum 0.0
  set fast_sum 0.0
  set slow_low 1e9
  set slow_high -1e9
  set fast_low 1e9
  set fast_high -1e9
  set slew 0.0
  foreach pin $pins {
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    set slow_sum [expr {$slow_sum + $slow}]
    set fast_sum [expr {$fast_sum + $fast}]
    set slow_low [expr {min($slow_low, $slow)}]
    set slow_high [expr {max($slow_high, $slow)}]
    set fast_low [expr {min($fast_low, $fast)}]
    set fast_high [expr {max($fast_high, $fast)}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set count [llength $pins]
  return [list [expr {$slow_sum / $count}] $slow_low $slow_high [expr {$fast_sum / $count}] $fast_low $fast_high $slew]
}

proc clock_trim_family {master} {
  if {[regexp {^(BUF|ICG)x([0-9]+[f]?)[^_]*_ASAP7_75t_(S?L)$} $master - kind size vt]} {
    if {$kind eq "BUF"} {
      set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    } else {
      set sizes {1 2 3 4 5}
    }
    # with TRIM_FLAVORS_ONLY=1 only the same cell in the other flavor, which keeps its outline, pins
    # and wires, so that nothing is routed again
    if {[info exists ::env(TRIM_FLAVORS_ONLY)] && $::env(TRIM_FLAVORS_ONLY)} {
      set base [regsub {_ASAP7_75t_S?L$} $master {}]
      return [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL]
    }
    set family {}
    foreach candidate $sizes {
      foreach flavor {L SL} {
        lappend family ${kind}x${candidate}_ASAP7_75t_$flavor
      }
    }
    return $family
  }
  return {}
}

# A macro copy whose SRAM clock pins are heavy (run 20's register-file copies read 66 ps of slew at SS
# as BUFx8) cannot be slowed down by a smaller size within the slew limit, and its SRAM came first
# at both corners (run 20 after a resize trim: 281.4 ps at FF against a mean of 297). Such a copy that
# still arrives more than the leaf window early at both corners after the resize passes moves one
# level down: its input leaves the net that it shares with the leaf buffers it was copied from, for
# the output of the nearest of them.
# The move is kept only when it brings the copy's arrivals nearer the targets, read without the wires
# of the two nets, whose parasitics the session drops. Both nets' pins change, so they are listed to
# be routed again.
proc lower_clock_copies {clock_port budget_slow_ps budget_fast_ps leaf_window_ps report} {
  set block [ord::get_db_block]
  set scale [expr {double($budget_slow_ps) / $budget_fast_ps}]
  set ::clock_trim_order {}
  set ::clock_trim_sinks [dict create]
  set ::clock_trim_all {}
  clock_trim_walk [[$block findBTerm $clock_port] getNet] {}
  lassign [clock_trim_stats $::clock_trim_all] slow_target - - fast_target
  foreach entry $::clock_trim_order {
    set name [lindex $entry 1]
    if {![string match clkbuf_macro_* $name] || ![llength [dict get $::clock_trim_sinks $name]]} {
      continue
    }
    set pins [dict get $::clock_trim_sinks $name]
    set copy [$block findInst $name]
    lassign [clock_trim_stats $pins] slow - - fast
    set slow_offset [expr {$slow - $slow_target}]
    set fast_offset [expr {$fast - $fast_target}]
    if {$fast_offset >= -$leaf_window_ps || $slow_offset >= -$leaf_window_ps * $scale} {
      continue
    }
    set input [$copy findITerm A]
    set net [$input getNet]
    lassign [$copy getLocation] copy_x copy_y
    set best ""
    set best_distance 1e12
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $copy || ![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_macro_* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $copy_x) + abs($y - $copy_y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    set lower [clock_output_net $best]
    set error [expr {abs($slow_offset) / $budget_slow_ps + abs($fast_offset) / $budget_fast_ps}]
    $input disconnect
    $input connect $lower
    foreach inst [list $copy $best [clock_net_driver $net]] {
      clock_trim_refresh $inst
    }
    lassign [clock_trim_stats $pins] new_slow - - new_fast
    set new_error [expr {abs($new_slow - $slow_target) / $budget_slow_ps + abs($new_fast - $fast_target) / $budget_fast_ps}]
    if {$new_error >= $error} {
      $input disconnect
      $input connect $net
      foreach inst [list $copy $best [clock_net_driver $net]] {
        clock_trim_refresh $inst
      }
      puts $report [format "  %-72s kept: SS %+6.1f, FF %+6.1f, below %s SS %+6.1f, FF %+6.1f" $name $slow_offset $fast_offset [$best getName] [expr {$new_slow - $slow_target}] [expr {$new_fast - $fast_target}]]
      continue
    }
    lappend ::clock_trim_nets [$net getName] [$lower getName]
    puts $report [format "  %-72s moved below %s: SS %+6.1f -> %+6.1f, FF %+6.1f -> %+6.1f" $name [$best getName] $slow_offset [expr {$new_slow - $slow_target}] $fast_offset [expr {$new_fast - $fast_target}]]
  }
}

# window_ps and leaf_window_ps are at FF; at SS they are scaled by the ratio of the two budgets
proc trim_clock_skew {clock_port budget_slow_ps budget_fast_ps window_ps leaf_window_ps passes slew_limit_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set report [open $::stage_dir/reports/clock_trim.rpt w]
  set ::clock_trim_changes [dict create]
  set ::clock_trim_nets {}
  set scale [expr {double($budget_slow_ps) / $budget_fast_ps}]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ::clock_trim_order {}
    set ::clock_trim_sinks [dict create]
    set ::clock_trim_all {}
    clock_trim_walk [[$block findBTerm $clock_port] getNet] {}
    lassign [clock_trim_stats $::clock_trim_all] slow_target slow_low slow_high fast_target fast_low fast_high slew
    puts $report [format "pass %d: %d sinks, SS %.1f to %.1f (skew %.1f), FF %.1f to %.1f (skew %.1f), worst sink slew at SS %.1f" $pass [llength $::clock_trim_all] $slow_low $slow_high [expr {$slow_high - $slow_low}] $fast_low $fast_high [expr {$fast_high - $fast_low}] $slew]
    flush $report
    set changed 0
    foreach entry [lsort -integer -index 0 $::clock_trim_order] {
      set name [lindex $entry 1]
      set pins [dict get $::clock_trim_sinks $name]
      if {![llength $pins]} {
        continue
      }
      set inst [$block findInst $name]
      set leaf [expr {![clock_feeds_buffers $inst]}]
      lassign [clock_trim_stats $pins] slow_mean slow_low slow_high fast_mean fast_low fast_high slew
      set slow_offset [expr {$slow_mean - $slow_target}]
      set fast_offset [expr {$fast_mean - $fast_target}]
      if {$leaf} {
        if {abs($fast_offset) <= $leaf_window_ps && abs($slow_offset) <= $leaf_window_ps * $scale} {
          continue
        }
      } else {
        set fast_side [expr {abs($fast_offset) > $window_ps && ($fast_low > $fast_target || $fast_high < $fast_target)}]
        set slow_side [expr {abs($slow_offset) > $window_ps * $scale && ($slow_low > $slow_target || $slow_high < $slow_target)}]
        if {!$fast_side && !$slow_side} {
          continue
        }
      }
      set original [[$inst getMaster] getName]
      set best $original
      set best_error [expr {abs($slow_offset) / $budget_slow_ps + abs($fast_offset) / $budget_fast_ps}]
      set limit [expr {max($slew, $slew_limit_ps)}]
      foreach candidate [clock_trim_family $original] {
        if {$candidate eq $original} {
          continue
        }
        set master [$db findMaster $candidate]
        if {$master eq "NULL"} {
          continue
        }
        $inst swapMaster $master
        clock_trim_refresh $inst
        lassign [clock_trim_stats $pins] trial_slow - - trial_fast - - trial_slew
        set error [expr {abs($trial_slow - $slow_target) / $budget_slow_ps + abs($trial_fast - $fast_target) / $budget_fast_ps}]
        # an improvement of at least half a picosecond at FF
        if {$trial_slew <= $limit && $error < $best_error - 0.5 / $budget_fast_ps} {
          set best $candidate
          set best_error $error
        }
      }
      $inst swapMaster [$db findMaster $best]
      clock_trim_refresh $inst
      if {$best ne $original} {
        if {![dict exists $::clock_trim_changes $name]} {
          dict set ::clock_trim_changes $name $original
        }
        lassign [clock_trim_stats $pins] new_slow - - new_fast - - new_slew
        puts $report [format "  %-72s %-22s -> %-22s SS %+6.1f -> %+6.1f, FF %+6.1f -> %+6.1f, %d sinks, slew %.1f" $name $original $best $slow_offset [expr {$new_slow - $slow_target}] $fast_offset [expr {$new_fast - $fast_target}] [llength $pins] $new_slew]
        incr changed
      }
    }
    incr total $changed
    puts $report "  $changed cells resized"
    if {!$changed} {
      break
    }
  }
  # last, because a net whose pins change loses its extracted parasitics in the session, and a resize
  # pass after the move read the registers on the copy's new net 6 to 12 ps early at FF
  if {![info exists ::env(TRIM_FLAVORS_ONLY)] || !$::env(TRIM_FLAVORS_ONLY)} {
    puts $report "macro copies"
    lower_clock_copies $clock_port $budget_slow_ps $budget_fast_ps $leaf_window_ps $report
  }
  lassign [clock_trim_stats $::clock_trim_all] slow_target slow_low slow_high fast_target fast_low fast_high slew
  puts $report [format "end: SS %.1f to %.1f (skew %.1f), FF %.1f to %.1f (skew %.1f), worst sink slew at SS %.1f" $slow_low $slow_high [expr {$slow_high - $slow_low}] $fast_low $fast_high [expr {$fast_high - $fast_low}] $slew]
  close $report
  puts "clock trim: $total resizes"
  return $total
}

# the specification's budgets of 60 ps at SS and 40 ps at FF, a window of 4 ps at FF for a branch and
# 2 ps for a leaf (a leaf spreads 2 to 5 ps along its wires), three passes, and 68 ps of slew at SS,
# which reads about 1.2 times the TT slew that sign-off bounds at 60 ps (run 20: 63.4 ps at SS without
# derates, 51.5 ps at TT)
set clock_trim_settings {60 40 4 2 3 68}
foreach {variable index} {TRIM_WINDOW 2 TRIM_LEAF_WINDOW 3 TRIM_PASSES 4 TRIM_SLEW 5} {
  if {[info exists ::env($variable)]} {
    lset clock_trim_settings $index $::env($variable)
  }
}
set start [clock seconds]
trim_clock_skew clk {*}$clock_trim_settings
puts "clock trim: [expr {[clock seconds] - $start}] s"
# a resized cell of the tree stage is made legal, since nothing is routed yet
if {$clock_trim_estimated} {
  detailed_placement
}
write_db $::env(OUTPUT)
# the resized cells, for the stage that legalizes them and routes their nets again
set handle [open $::env(OUTPUT).resized w]
set block [ord::get_db_block]
dict for {name original} $::clock_trim_changes {
  set final [[[$block findInst $name] getMaster] getName]
  if {$final ne $original} {
    puts $handle [list $name $original $final]
  }
}
close $handle
# the nets whose pins changed, for the same stage
set handle [open $::env(OUTPUT).nets w]
foreach name [lsort -unique $::clock_trim_nets] {
  puts $handle [list $name]
}
close $handle
