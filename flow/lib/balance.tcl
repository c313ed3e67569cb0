# clock branch heads: every clock gate and every macro clock copy
proc clock_branch_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clkbuf_macro_* [$inst getName]]} {
      lappend heads $inst
    }
  }
  return $heads
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_input_iterm {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# nearest clock gate or macro copy above a clock net, or the port's name for the free tree
proc clock_branch_of {net} {
  set key [$net getName]
  if {[info exists ::clock_branch_cache($key)]} {
    return $::clock_branch_cache($key)
  }
  set result ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_macro_* [$inst getName]]} {
      set result [$inst getName]
    } else {
      set input [clock_input_iterm $inst]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set result [clock_branch_of [$input getNet]]
      }
    }
  }
  if {$result eq ""} {
    foreach bterm [$net getBTerms] {
      set result [$bterm getName]
    }
  }
  set ::clock_branch_cache($key) $result
  return $result
}

# arrivals of register and macro clock pins, by branch, and by leaf buffer in ::clock_leaf_arrivals
proc clock_branch_arrivals {clock} {
  array unset ::clock_branch_cache
  set arrivals [dict create]
  set ::clock_leaf_arrivals [dict create]
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  foreach inst [find_macros] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals [clock_branch_of $net] $arrival
    set driver [clock_net_driver $net]
    if {$driver ne "NULL" && ![string match clkbuf_macro_* [$driver getName]]} {
      dict lappend ::clock_leaf_arrivals [$driver getName] $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A gated branch or macro copy that ends later than the free registers is lifted one level (its
# clock input moves to the input of the buffer that drives it). One that ends earlier gets delay
# buffers in front. The tree builder balances gates only by level, and it leaves such branches 30
# to 50 ps off the free registers.
proc balance_clock_branches {clock_port window_ps delay_buffer passes leaf_passes {parasitics placement}} {
  set block [ord::get_db_block]
  set report [open $::stage_dir/reports/clock_balance.rpt w]
  set port_net [[$block findBTerm $clock_port] getNet]
  set added 0
  set lifted 0
  for {set pass 1} {$pass <= $passes + $leaf_passes} {incr pass} {
    estimate_parasitics -$parasitics
    set by_branch [clock_branch_arrivals $clock_port]
    if {$pass > $passes} {
      set by_branch [dict merge $::clock_leaf_arrivals [dict create $clock_port [dict get $by_branch $clock_port]]]
      set heads [lmap name [dict keys $::clock_leaf_arrivals] {[ord::get_db_block] findInst $name}]
    } else {
      set heads [clock_branch_heads]
    }
    set free [dict get $by_branch $clock_port]
    set target [mean $free]
    puts $report [format "pass %d free registers %d mean %.1f min %.1f max %.1f" $pass [llength $free] $target [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]
    set changed 0
    foreach head $heads {
      set input [clock_input_iterm $head]
      set input_net [$input getNet]
      if {$input_net eq "NULL" || ![clock_in_tree $input_net $port_net]} {
        continue
      }
      if {![dict exists $by_branch [$head getName]]} {
        continue
      }
      set arrivals [dict get $by_branch [$head getName]]
      set offset [expr {[mean $arrivals] - $target}]
      set low [expr {[tcl::mathfunc::min {*}$arrivals] - $target}]
      set high [expr {[tcl::mathfunc::max {*}$arrivals] - $target}]
      # a leaf buffer is resized rather than lifted, since a lift moves its siblings too
      # a macro copy within one lift of the target is resized first, since a lift moves about 40 ps
      set macro_copy [string match clkbuf_macro_* [$head getName]]
      set index [lsearch $::clock_copy_sizes [[$head getMaster] getName]]
      set larger [expr {$index >= 0 && $index < [llength $::clock_copy_sizes] - 1}]
      set resize [expr {$larger && (($macro_copy && $offset <= $window_ps) || $pass > $passes)}]
      if {$offset > $window_ps / 2.0 && $pass > $passes && !$larger} {
        continue
      }
      if {$offset > $window_ps / 2.0 && $resize} {
        $head swapMaster [[ord::get_db] findMaster [lindex $::clock_copy_sizes [expr {$index + 1}]]]
        puts $report [format "  %-70s mean %+6.1f low %+6.1f high %+6.1f resized" [$head getName] $offset $low $high]
        incr changed
      } elseif {$offset > $window_ps / 2.0} {
        set driver [clock_net_driver $input_net]
        if {$driver eq "NULL"} {
          continue
        }
        set upper [[clock_input_iterm $driver] getNet]
        $input disconnect
        $input connect $upper
        if {[llength [clock_loads $input_net]] == 0} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $input_net
        }
        puts $report [format "  %-70s mean %+6.1f low %+6.1f high %+6.1f lifted" [$head getName] $offset $low $high]
        incr lifted
        incr changed
      } elseif {$offset < -$window_ps / 2.0 && $pass > $passes && [clock_feeds_buffers $head]} {
        delay_register_loads $head 1 "[$head getName]_$pass"
        puts $report [format "  %-70s mean %+6.1f low %+6.1f high %+6.1f registers delayed" [$head getName] $offset $low $high]
        incr added
        incr changed
      } elseif {$offset < -$window_ps / 2.0} {
        # one buffer at a time, since each one's delay depends on its place in the tree
        lassign [$head getLocation] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] "clkbuf_balance_[$head getName]_$pass"]
        set net [odb::dbNet_create $block "clknet_balance_[$head getName]_$pass"]
        $net setSigType CLOCK
        [clock_input_iterm $buffer] connect $input_net
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts $report [format "  %-70s mean %+6.1f low %+6.1f high %+6.1f delayed" [$head getName] $offset $low $high]
        incr added
        incr changed
      }
    }
    if {!$changed && $pass < $passes} {
      set pass $passes
    }
    if {$changed} {
      detailed_placement
    }
  }
  close $report
  puts "clock balance: $lifted branches lifted, $added delay buffers"
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return NULL
}

proc clock_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# true when the net is driven, through buffers and clock gates, from the clock port's net
proc clock_in_tree {net port_net} {
  while {$net ne $port_net} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[clock_input_iterm $driver] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc clock_feeds_buffers {inst} {
  set net [clock_output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [clock_loads $net] {
    if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a leaf driver that also feeds clock buffers is delayed on its register loads only, because a
# buffer in front of it delays every leaf below it too
proc delay_register_loads {head count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_delay_buffer]
  set upper [clock_output_net $head]
  set loads {}
  foreach iterm [clock_loads $upper] {
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  lassign [$head getLocation] x y
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clkbuf_balance_${name}_$index]
    set lower [odb::dbNet_create $block clknet_balance_${name}_$index]
    $lower setSigType CLOCK
    [clock_input_iterm $buffer] connect $upper
    [$buffer findITerm Y] connect $lower
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upper $lower
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upper
  }
}

# delay buffers that a leaf pass put above a driver that also feeds clock buffers move onto the
# driver's own registers
# run 13's tree had two above a walker branch head, which made eight of its leaves 45 ps late
proc move_mixed_leaf_delays {} {
  set block [ord::get_db_block]
  set moved 0
  foreach head [$block getInsts] {
    set name [$head getName]
    if {![string match BUF* [[$head getMaster] getName]] || [string first clkbuf_balance_ $name] == 0 || ![clock_feeds_buffers $head]} {
      continue
    }
    set registers 0
    foreach iterm [clock_loads [clock_output_net $head]] {
      if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} {
      continue
    }
    set input [clock_input_iterm $head]
    set net [$input getNet]
    set chain {}
    while {1} {
      set driver [clock_net_driver $net]
      if {$driver eq "NULL" || [string first clkbuf_balance_${name}_ [$driver getName]] != 0 || [llength [clock_loads $net]] != 1} {
        break
      }
      lappend chain $driver
      set net [[clock_input_iterm $driver] getNet]
    }
    if {![llength $chain]} {
      continue
    }
    $input disconnect
    $input connect $net
    foreach driver $chain {
      set output [clock_output_net $driver]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
    delay_register_loads $head [llength $chain] ${name}_leaf
    puts "clock balance: [llength $chain] delay buffers above $name moved onto its $registers registers"
    incr moved
  }
  return $moved
}
