source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/detail.tcl
source [file dirname [info script]]/ports.tcl
source [file dirname [info script]]/leaves.tcl
source [file dirname [info script]]/balance.tcl
source [file dirname [info script]]/reroute.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $design_dir/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# extraction in a session of its own, because it drops the patch wires of every net
exec env INPUT=$::env(INPUT) OUTPUT=$stage_dir/eco_start.spef openroad -no_init -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_parasitics $stage_dir/eco_start.spef
report_timing_summary eco_start

# the whole carry loop keeps the ECO reserve from here on, as the specification gives it, because the
# flow's reserve covers only carry: placed in run 18, reported read +90.9 ps and the walker outputs
# that the functional ECO changes +34.8 ps against the period
set_max_delay 1011 -to [get_cells {u_front.u_walker.phase* u_front.u_walker.reported* u_front.u_hash.walk_record_valid* u_front.u_hash.walk_record_status* u_front.u_hash.walk_name_any* u_front.u_hash.walk_tail_valid*}]
report_timing_summary eco_reserve

# cells and connections as routed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair on extracted parasitics
remove_fillers
move_mixed_leaf_delays
buffer_unbuffered_ports $port_buffer
# leaves only, because the branches above them are not balanced again here
# a leaf of two or three loads is split too: in run 17 one of two loads spread 99 um with its driver
split_wide_clock_nets $clock_span_um 0 2
# a leaf driver more than 20 um from its farthest load moves to their centroid (clock slew at TT in run 17)
center_leaf_drivers 20
report_timing_summary eco_clock
# no clock reconvergence pessimism removal during setup repair, as in the tree stage
set ::sta_crpr_enabled 0
repair_design -slew_margin 20
# a few ps of margin for the routing of the repaired nets: run 17's repair ended at +0.1 ps and
# read -0.007 ps once routed
repair_timing -setup -setup_margin [expr {$setup_margin_ps + 5}] -repair_tns 100
set ::sta_crpr_enabled 1
# the routing of the repaired nets took 12.5 ps of hold from two SRAM data inputs in run 18 (+10.0 ps
# at repair, -2.5 ps at sign-off), so paths into the SRAMs are repaired against the SDC's 8 ps of hold
# uncertainty and 15 ps more. A margin of 20 ps on every endpoint took 3,463 hold buffers instead of 163.
set macro_clock_pins {}
foreach inst [find_macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set_clock_uncertainty -hold 23 $macro_clock_pins
repair_hold

# only new, resized and moved cells are legalized, so the routed cells keep their wires
# a moved cell is legalized too: the clock split moves each split leaf's driver to its part's loads,
# and in run 17 the drivers of seven split leaves were left where the split put them, off the rows, and two shorted on M1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $stage_dir/5_eco_placed.odb

# nets of new, resized or moved cells, and nets whose pins changed, lose their wires and are routed again
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# a swap between threshold flavors keeps the cell's outline and pins, so its wires stay
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} {
      continue
    }
    if {[lrange $was 1 end] eq [lrange $now 1 end] && [regsub {_ASAP7_75t_S?L$} [lindex $was 0] {}] eq [regsub {_ASAP7_75t_S?L$} [lindex $now 0] {}]} {
      continue
    }
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# the scan enable tree is routed again as a whole: its scan flop SE pins lost their access points
# among the kept wires three times (DRT-1231 in run 13 once and in run 16 twice, on
# scan_en_tree_0_366, _0_600 and _0_243, none near a changed cell), and each stop cost a first pass
foreach net [$block getNets] {
  if {[string match scan_en_tree_* [$net getName]]} {
    dict set touched [$net getName] $net
  }
}

puts "eco: [llength $changed] cells changed"
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# global route of the nets without wires
# global_route on a routed database plans only the nets without wires and counts the wires of the
# others as used tracks. -start_incremental is not used, because it kept counting the wires destroyed
# above, so the rerouted nets overflowed for more than half an hour, and it stripped the wires of
# every threshold swap
global_route -congestion_report_file $stage_dir/reports/eco_congestion.rpt -verbose

route_in_sessions eco 5_eco
