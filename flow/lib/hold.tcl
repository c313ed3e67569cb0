# post-route hold touch-up on the repaired, routed database
# The repair stage repairs hold with the flow's 10 ps margin before its nets are routed again, and
# that routing moved hold at a few endpoints by more than the margin: run 19 read -0.22 ps at one
# responder register at sign-off, and the repair stage's own multi-corner report after routing read
# the same figure, as it did in run 18 (-2.5 ps at both). Here hold is repaired on the extracted
# parasitics of the routed database, with delay cells only, and only the new cells' nets are routed.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/detail.tcl
source [file dirname [info script]]/reroute.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $design_dir/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# the repair stage's SPEF, extracted from the same database after it was written
read_parasitics $::env(SPEF)
# the carry loop keeps the ECO reserve, as in the repair stage
set_max_delay 1011 -to [get_cells {u_front.u_walker.phase* u_front.u_walker.reported* u_front.u_hash.walk_record_valid* u_front.u_hash.walk_record_status* u_front.u_hash.walk_name_any* u_front.u_hash.walk_tail_valid*}]
report_timing_summary hold_start

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# 5 ps: only the short nets of the new cells are routed here, and on the nets that keep their wires
# the stage's report equals sign-off's (runs 18 and 19)
set ::hold_margin_ps 5
repair_hold

# the touch-up only inserts cells: a resized or removed cell would need its wires checked too
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    error "hold touch-up resized $name, which it does not reroute"
  }
}
if {[llength $added] + [dict size $before] != [llength [$block getInsts]]} {
  error "hold touch-up removed cells"
}
puts "hold: [llength $added] cells added"
foreach inst $added {
  puts "hold: added [$inst getName] ([[$inst getMaster] getName])"
}

# only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "hold: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_report_file $stage_dir/reports/hold_congestion.rpt -verbose
route_in_sessions hold 5_hold
