source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/detail.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/reroute.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $design_dir/func_eco.tcl
set block [ord::get_db_block]

# a database without detailed routes is timed from its placement, so the stage can be tried before routing ends
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set library_dir [file dirname [info script]]
proc read_stage_parasitics {name} {
  if {$::routed} {
    exec env INPUT=$::env(INPUT) OUTPUT=$::stage_dir/$name.spef openroad -no_init -exit $::library_dir/extract.tcl >@ stdout 2>@ stderr
    read_parasitics $::stage_dir/$name.spef
  } else {
    estimate_parasitics -placement
  }
}

proc worst_slack_to {patterns} {
  set cells [get_cells -quiet $patterns]
  if {![llength $cells]} {
    error "no register matches $patterns"
  }
  set paths [find_timing_paths -to $cells -path_delay max -sort_by_slack -group_path_count 1]
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc report_loops {prefix} {
  set handle [open $::stage_dir/reports/$prefix.loops.rpt w]
  foreach {name patterns} $::eco_timing_groups {
    puts $handle "$name [worst_slack_to $patterns]"
  }
  close $handle
  puts [exec cat $::stage_dir/reports/$prefix.loops.rpt]
}

read_stage_parasitics func_eco_start
report_timing_summary func_eco_start
report_loops func_eco_start

# cells and connections of the base
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set base_insts {}
foreach inst [$block getInsts] {
  lappend base_insts $inst
}

# edit commands of the comparison
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_disconnect {inst pin} {
  [find_iterm $inst $pin] disconnect
}

proc eco_move {inst pin net} {
  set iterm [find_iterm $inst $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}

proc eco_reconnect {inst pin net} {
  set iterm [find_iterm $inst $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}

set new_cells {}
proc eco_cell {name master pins} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cell $name of $master could not be made"
  }
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect [find_net $net]
  }
  lappend ::new_cells $cell
}

# registers are made as their scan twins, and take their clock and chain place below
set new_registers {}
proc eco_register {name master clock pins} {
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "$master has no scan twin"
  }
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect [find_net $net]
  }
  lappend ::new_cells $cell
  lappend ::new_registers [list $cell $clock]
}

source $::env(EDITS)
puts "func_eco: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# first places from the pins each new cell shares a net with
set units [$block getDbUnitsPerMicron]
set placed [dict create]
foreach inst $base_insts {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
for {set round 0} {$round < 6} {incr round} {
  set next [dict create]
  foreach cell $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell || ![dict exists $placed $inst]} continue
        lassign [dict get $placed $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set next $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  dict for {cell location} $next {
    dict set placed $cell $location
  }
}
foreach cell $new_cells {
  if {![dict exists $placed $cell]} {
    error "[$cell getName] has no placed neighbour"
  }
  $cell setLocation {*}[dict get $placed $cell]
  $cell setPlacementStatus PLACED
}

# clock leaf and scan chain of each new register
# A new register takes the clock leaf net of the nearest register of its group (its clock gate,
# or the port's ungated registers) and follows that register in its chain, so that the shift
# hop is captured on the same leaf that launches it.
proc nearest_register {cell group} {
  lassign [$cell getLocation] x y
  set best ""
  set best_distance ""
  foreach inst $::base_insts {
    if {![is_register $inst]} continue
    if {[string match port:* $group]} {
      if {[gate_group $inst] ne "free" || [clock_source [$inst findITerm CLK]] ne [string range $group 5 end]} continue
    } elseif {[gate_group $inst] ne $group} {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register of group $group for [$cell getName]"
  }
  return $best
}

# the scan input or scan-out gate that a register's shift net reaches, through the buffers and delay
# cells that timing repair put on it
proc scan_followers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_followers [$out getNet]]
      }
    }
  }
  return $found
}

set chain_report [open $stage_dir/reports/func_eco_registers.rpt w]
foreach item $new_registers {
  lassign $item cell group
  set neighbour [nearest_register $cell $group]
  [$cell findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$cell findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set shift_net [[$neighbour findITerm QN] getNet]
  set followers [scan_followers $shift_net]
  if {[llength $followers] != 1} {
    error "[$neighbour getName] has [llength $followers] scan successors, not one"
  }
  # the new register goes in just ahead of the successor, on the net that reaches it, so that a
  # buffer between the two keeps its load
  set follower [lindex $followers 0]
  [$cell findITerm SI] connect [$follower getNet]
  set own_net [[$cell findITerm QN] getNet]
  $follower disconnect
  $follower connect $own_net
  $cell setLocation {*}[$neighbour getLocation]
  puts $chain_report "[$cell getName] clock [[[$cell findITerm CLK] getNet] getName] after [$neighbour getName] before [lmap iterm $followers {[$iterm getInst] getName}]"
}
close $chain_report
puts [exec cat $stage_dir/reports/func_eco_registers.rpt]

# legal places in free sites, every base cell held
# fillers are taken out for the placer and put back where no new cell landed
set fillers {}
foreach inst $base_insts {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  lappend held [list $inst [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

set boxes {}
foreach cell $new_cells {
  set box [$cell getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master location orient status
  set cell_master [[ord::get_db] findMaster $master]
  lassign $location x y
  set x_max [expr {$x + [$cell_master getWidth]}]
  set y_max [expr {$y + [$cell_master getHeight]}]
  set clear 1
  foreach box $boxes {
    lassign $box box_x box_y box_x_max box_y_max
    if {$x < $box_x_max && $x_max > $box_x && $y < $box_y_max && $y_max > $box_y} {
      set clear 0
      break
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $cell_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts "func_eco: [llength $fillers] fillers taken out, $restored put back"

# nets whose pins changed lose their wires and are routed again
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set handle [open $stage_dir/reports/func_eco_nets.rpt w]
dict for {name net} $touched {
  puts $handle $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $handle
puts "func_eco: [dict size $touched] nets routed again"

# global route of the nets without wires, as in the repair stage, then detailed route and fill
global_connect
if {$routed} {
  global_route -congestion_report_file $stage_dir/reports/func_eco_congestion.rpt -verbose
  route_in_sessions func_eco 5_func_eco
  read_parasitics $stage_dir/5_func_eco.spef
} else {
  save_stage 5_func_eco
  estimate_parasitics -placement
  report_timing_summary func_eco
  report_cells func_eco
}
report_loops func_eco

set handle [open $stage_dir/reports/func_eco_figures.rpt w]
set counts [dict create]
foreach cell $new_cells {
  dict incr counts [[$cell getMaster] getName]
}
puts $handle "cells_added [llength $new_cells]"
puts $handle "registers_added [llength $new_registers]"
puts $handle "nets_rerouted [dict size $touched]"
dict for {master count} $counts {
  puts $handle "added $master $count"
}
close $handle
puts [exec cat $stage_dir/reports/func_eco_figures.rpt]
