# clock touch-up on the routed, extracted database after the hold touch-up: a register clock pin whose
# slew breaks the clock slew limit, or a register on a port path whose clock arrives too far from the
# port registers' mean, moves to another leaf of the same clock branch, and only the two leaf nets are
# routed again. No cell is added, moved or resized.
# Run 22's sign-off read 128.3 ps of clock slew at TT (limit 60) at qbuf_write_data[252], the one load
# of its leaf that placement had left 37 um west and 26 um north of the other seven, under the 40 um
# split span of the repair stage, and a port skew of 61.5 ps at SS (limit 55.6) at
# u_response.u_responder.r1_ip_checksum[10], on a leaf split off in the repair stage.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/detail.tcl
source [file dirname [info script]]/balance.tcl
source [file dirname [info script]]/reroute.tcl

# limits with margin: sign-off's clock slew limit is 60 ps at TT, and the slow corner's slew is
# higher; its port skew window is 5% of the period (55.6 ps) at every corner
set slew_limit_ps 55
set port_window_ps 45
# a new leaf is taken only if its driver lies within this reach of the register, and its registers'
# mean arrival is within this window of the goal
set reach_um 30
set goal_window_ps 12

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $design_dir/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# the hold touch-up's SPEF, extracted from the same database after it was written
read_parasitics $::env(SPEF)
report_timing_summary clock_start

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slow [sta::find_scene slow]

# the clock pins of the registers, not of the clock gates or macros, by leaf net
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(ICG|fake)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# a leaf: a buffer's output net that drives only registers (and the tree builder's dummy loads)
proc leaf_driver {net} {
  set driver [clock_net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  foreach iterm [clock_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} {
      return NULL
    }
  }
  return $driver
}

# the timer's properties read in the SDC's units, ps
proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

# registers on port paths: those that the inputs reach and those that reach the outputs through
# combinational cells, without the clock, reset and scan enable ports; a scan input and output count,
# since sign-off times them in the functional mode too
proc is_register {inst} {
  regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]
}
proc port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [regexp {^(rst_n|cfg_rst_n|scan_en|test_)} [$bterm getName]]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          if {![string match ICG* [[$inst getMaster] getName]]} {
            # the database escapes brackets in flat names, the timer does not
            dict set found [string map {\\ {}} [$inst getName]] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && ![$next isSpecial] && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend nets $next
          }
        }
      }
    }
  }
  return $found
}
set port_cells [port_registers $block]
puts "clock touch-up: [dict size $port_cells] registers on port paths"

# arrivals, leaves and clocks of every register clock pin
set leaf_arrivals [dict create]
set pin_leaf [dict create]
set port_arrivals [dict create]
foreach pin [register_clock_pins] {
  set dbpin [sta::sta_to_db_pin $pin]
  set net [$dbpin getNet]
  if {$net eq "NULL" || [leaf_driver $net] eq "NULL"} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [pin_arrival $pin]
  dict set pin_leaf $name $net
  dict lappend leaf_arrivals [$net getName] $arrival
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $port_cells $cell]} {
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    dict set port_arrivals $clock $name $arrival
  }
}

# the registers to move, each with the arrival that its new leaf should give
set targets [dict create]
foreach pin [register_clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $pin_leaf $name]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew > $slew_limit_ps} {
    # the goal is the arrival of the other registers of its leaf
    set net [dict get $pin_leaf $name]
    set others [lsearch -all -inline -not -exact [dict get $leaf_arrivals [$net getName]] [pin_arrival $pin]]
    set goal [expr {[llength $others] ? [mean $others] : [pin_arrival $pin]}]
    dict set targets $name [list $goal [format "clock slew %.1f ps" $slew]]
  }
}
dict for {clock arrivals} $port_arrivals {
  set center [mean [dict values $arrivals]]
  puts [format "clock touch-up: %d port registers of %s, mean arrival %.1f ps" [dict size $arrivals] $clock $center]
  dict for {name arrival} $arrivals {
    if {abs($arrival - $center) > $port_window_ps} {
      dict set targets $name [list $center [format "port skew %+.1f ps" [expr {$arrival - $center}]]]
    }
  }
}

set touched [dict create]
set moved 0
dict for {name target} $targets {
  lassign $target goal reason
  set dbpin [sta::sta_to_db_pin [get_pins $name]]
  set old [$dbpin getNet]
  set branch [clock_branch_of $old]
  lassign [$dbpin getAvgXY] - x y
  set best ""
  set best_reach 0
  foreach {leaf arrivals} $leaf_arrivals {
    if {$leaf eq [$old getName]} {
      continue
    }
    set net [$block findNet $leaf]
    if {[clock_branch_of $net] ne $branch || abs([mean $arrivals] - $goal) > $goal_window_ps} {
      continue
    }
    lassign [[[clock_net_driver $net] findITerm Y] getAvgXY] - dx dy
    set reach [expr {double(abs($dx - $x) + abs($dy - $y)) / $units}]
    if {$reach <= $reach_um && ($best eq "" || $reach < $best_reach)} {
      set best $net
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    puts "clock touch-up: $name ($reason) has no leaf of $branch within $reach_um um and $goal_window_ps ps of [format %.1f $goal] ps, left as it is"
    continue
  }
  $dbpin connect $best
  dict set touched [$old getName] $old
  dict set touched [$best getName] $best
  incr moved
  puts [format "clock touch-up: %s (%s) moved from %s to %s, whose driver is %.1f um away and whose registers arrive at %.1f ps (goal %.1f)" \
          $name $reason [$old getName] [$best getName] $best_reach [mean [dict get $leaf_arrivals [$best getName]]] $goal]
}
puts "clock touch-up: $moved registers moved, [dict size $touched] nets routed again"
if {$moved == 0} {
  # nothing to move: the database goes on as it is
  save_stage 5_clock
} else {
  remove_fillers
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_report_file $stage_dir/reports/clock_congestion.rpt -verbose
  route_in_sessions clock 5_clock
}
