proc scan_twin {name} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# port that clocks a register pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $gate_clock ne "NULL"} {
      set iterm $gate_clock
    } else {
      set iterm [single_input $inst]
      if {$iterm eq "NULL"} {
        return ""
      }
    }
  }
  return ""
}

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# first register or port behind a net, through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [string match DFF* [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set input [single_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# registers fed by a net, through buffers and inverters
proc data_sinks {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {[single_input $inst] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name]} continue
    set twin [scan_twin $name]
    if {$twin eq ""} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    # swapMaster refuses a master with more pins, so the register is rebuilt under its own name
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped registers swapped to scan twins"
}

# serpentine order in one band: east along its lower half, back west along its upper half
proc band_order {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set lower [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $lower $upper] {
    lappend order [lindex $point 0]
  }
  return $order
}

# spatial buffer tree, because resizer repair strings high-fanout nets into long chains
proc split_points {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] * ($parts / 2) / $parts}]
  return [concat [split_points [lrange $points 0 [expr {$half - 1}]] [expr {$parts / 2}]] [split_points [lrange $points $half end] [expr {$parts - $parts / 2}]]]
}

proc buffer_tree {net fanout leaf_master upper_master} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  set level 0
  while {[llength $points] > $fanout} {
    set master [[ord::get_db] findMaster [expr {$level ? $upper_master : $leaf_master}]]
    set parents {}
    foreach group [split_points $points [expr {([llength $points] + $fanout - 1) / $fanout}]] {
      set name "[$net getName]_tree_${level}_[llength $parents]"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set child [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point iterm x y
        $iterm disconnect
        $iterm connect $child
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      [$buffer findITerm Y] connect $child
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend parents [list [$buffer findITerm A] $x $y]
    }
    set points $parents
    incr level
  }
  puts "scan: [$net getName] buffered in $level levels"
}

# registers by clock domain, and the stage that follows each first synchronizer stage
proc scan_registers {main_clock other_clock async_ports} {
  set block [ord::get_db_block]
  set domains [dict create $main_clock {} $other_clock {}]
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
      error "[$inst getName] is clocked from '$source', which no chain takes"
    }
    dict lappend domains $source $inst
    dict set domain_of $inst $source
  }

  set follower [dict create]
  dict for {inst domain} $domain_of {
    set source [data_source [[$inst findITerm D] getNet]]
    if {![llength $source]} continue
    lassign $source kind object
    set foreign [expr {$kind eq "port" ? ($object in $async_ports) : ([dict exists $domain_of $object] && [dict get $domain_of $object] ne $domain)}]
    if {!$foreign} continue
    set sinks [data_sinks [[$inst findITerm QN] getNet]]
    if {[llength $sinks] != 1 || ![dict exists $domain_of [lindex $sinks 0]] || [dict get $domain_of [lindex $sinks 0]] ne $domain} {
      puts "scan: [$inst getName] samples another domain but feeds no single register of its own, left unpaired"
      continue
    }
    dict set follower $inst [lindex $sinks 0]
  }
  return [list $domains $domain_of $follower]
}

# synchronizer stages kept together
proc pair_stages {chain follower} {
  set followers [dict values $follower]
  set order {}
  foreach inst $chain {
    if {$inst in $followers} continue
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  return $order
}

proc scan_stitch {main_clock main_chains other_clock other_chain async_ports} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [scan_registers $main_clock $other_clock $async_ports] domains domain_of follower

  # chains by location, synchronizer stages kept together
  set chains {}
  set registers [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $domains $main_clock]]
  set total [llength $registers]
  for {set chain 0} {$chain < $main_chains} {incr chain} {
    set first [expr {$chain * $total / $main_chains}]
    set last [expr {($chain + 1) * $total / $main_chains - 1}]
    lappend chains [band_order [lrange $registers $first $last]]
  }
  lappend chains [band_order [dict get $domains $other_clock]]
  set ordered {}
  foreach chain $chains {
    lappend ordered [pair_stages $chain $follower]
  }

  # scan enable, joined only now so that placement does not buffer it as a chain
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    error "scan_en has no net"
  }
  dict for {inst domain} $domain_of {
    [$inst findITerm SE] connect $enable
  }
  buffer_tree $enable 16 BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L

  # wiring
  # scan outputs are held low outside shift, because most chains end on registers without reset
  set gate [$db findMaster AND2x2_ASAP7_75t_L]
  set report [open $::stage_dir/reports/scan_chains.rpt w]
  set chain 0
  foreach order $ordered {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "scan port of chain $chain is missing"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set out_net [$output getNet]
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set last [lindex $order end]
    set driver [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm B] connect $enable
    [$driver findITerm Y] connect $out_net
    $driver setLocation {*}[$last getLocation]
    $driver setPlacementStatus PLACED
    set domain [dict get $domain_of [lindex $order 0]]
    puts $report "chain $chain clock $domain registers [llength $order] first [[lindex $order 0] getName] last [$last getName]"
    incr chain
  }
  puts $report "synchronizer_pairs [dict size $follower]"
  close $report
  puts [exec cat $::stage_dir/reports/scan_chains.rpt]
}

# first clock gate above a register, or free
proc gate_group {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [output_iterm [$iterm getNet]]
    if {$driver eq "NULL"} {
      return free
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [regsub {_region[0-9]+$} [$gate getName] {}]
    }
    set iterm [single_input $gate]
    if {$iterm eq "NULL"} {
      return free
    }
  }
  return free
}

# net that a chain's first register shifts from, past the port buffer
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set inst [$iterm getInst]
      if {[single_input $inst] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "no register shifts from $port"
}

# buffers left without loads once a shift net lost its register
proc remove_dangling {nets} {
  set block [ord::get_db_block]
  set removed 0
  set names [lsort -unique [lmap net $nets {$net getName}]]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [single_input $inst]
      if {$input eq "NULL" || [is_register $inst]} continue
      set upstream [$input getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$upstream ne "NULL"} {
        lappend names [$upstream getName]
      }
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Once the tree is built, the chains are stitched again leaf by leaf. The clock leaves are cut
# into chains of equal length along x, and within a chain the leaves follow in falling clock
# arrival, so that each hop from one leaf to the next is captured no later than it is launched
# and needs no hold buffer.
proc scan_restitch {main_clock main_chains other_clock other_chain async_ports} {
  set block [ord::get_db_block]
  lassign [scan_registers $main_clock $other_clock $async_ports] domains domain_of follower
  set followers [dict values $follower]

  # clock arrival of every register
  set arrival [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
    if {![get_property $pin is_clock]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    dict set arrival $inst [get_property $pin arrival_max_rise]
  }

  # heads and tails of the present chains
  set heads {}
  set gates {}
  for {set chain 0} {$chain < $main_chains + 1} {incr chain} {
    lappend heads [chain_head "scan_in\[$chain\]"]
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
      error "scan_out_gate_$chain is missing"
    }
    lappend gates $gate
  }

  # leaves by domain
  set chains {}
  foreach {clock count} [list $main_clock $main_chains $other_clock 1] {
    set leaves [dict create]
    foreach inst [dict get $domains $clock] {
      if {$inst in $followers} continue
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set records {}
    dict for {leaf insts} $leaves {
      set sum_x 0
      set sum_arrival 0.0
      set size 0
      foreach inst $insts {
        incr sum_x [lindex [$inst getLocation] 0]
        set sum_arrival [expr {$sum_arrival + [dict get $arrival $inst]}]
        incr size
        if {[dict exists $follower $inst]} {
          incr size
        }
      }
      lappend records [list $insts [expr {$sum_x / [llength $insts]}] [expr {$sum_arrival / [llength $insts]}] $size]
    }
    set records [lsort -integer -index 1 $records]
    set total 0
    foreach record $records {
      incr total [lindex $record 3]
    }

    # equal lengths along x, cut at leaf boundaries
    set part {}
    set taken 0
    set index 0
    foreach record $records {
      lappend part $record
      incr taken [lindex $record 3]
      if {$index < $count - 1 && $taken >= ($index + 1) * $total / $count} {
        lappend chains $part
        set part {}
        incr index
      }
    }
    lappend chains $part
  }
  if {[llength $chains] != $main_chains + 1} {
    error "restitch made [llength $chains] chains, expected [expr {$main_chains + 1}]"
  }

  # old shift nets, then the new order
  set old_nets {}
  dict for {inst domain} $domain_of {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
    $iterm disconnect
  }
  set report [open $::stage_dir/reports/scan_chains_cts.rpt w]
  set all_hops 0
  set leaf_hops 0
  set group_hops 0
  set late_hops 0
  set chain 0
  foreach part $chains {
    set order {}
    foreach record [lsort -real -decreasing -index 2 $part] {
      lappend order {*}[pair_stages [band_order [lindex $record 0]] $follower]
    }
    set net [lindex $heads $chain]
    set previous ""
    set crossings 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      if {$previous ne ""} {
        incr all_hops
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr leaf_hops
        }
        if {[gate_group $previous] ne [gate_group $inst]} {
          incr group_hops
          incr crossings
        }
        if {[dict get $arrival $inst] > [dict get $arrival $previous] + 5.0} {
          incr late_hops
        }
      }
      set net [[$inst findITerm QN] getNet]
      set previous $inst
    }
    set gate [lindex $gates $chain]
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $net
    $gate setLocation {*}[$previous getLocation]
    $gate setPlacementStatus PLACED
    puts $report "chain $chain registers [llength $order] leaves [llength $part] group_crossings $crossings first [[lindex $order 0] getName] last [$previous getName]"
    incr chain
  }
  set removed [remove_dangling $old_nets]
  puts $report "hops $all_hops leaf_crossings $leaf_hops group_crossings $group_hops captured_over_5ps_later $late_hops"
  puts $report "buffers_removed $removed"
  close $report
  puts [exec cat $::stage_dir/reports/scan_chains_cts.rpt]
}
