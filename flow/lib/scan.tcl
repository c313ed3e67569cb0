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
  set half [expr {[llength $points] / 2}]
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

proc scan_stitch {main_clock main_chains other_clock other_chain async_ports} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # registers by clock domain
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

  # first synchronizer stages and the stage that follows each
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
  set followers [dict values $follower]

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
    set order {}
    foreach inst $chain {
      if {$inst in $followers} continue
      lappend order $inst
      if {[dict exists $follower $inst]} {
        lappend order [dict get $follower $inst]
      }
    }
    lappend ordered $order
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
