source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl

load_stage $::env(INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $design_dir/clock.tcl

# macro clock pins leave the tree builder, which would balance them on a tree of their own
set macro_clock_pins {}
foreach inst [find_macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# clock tree
clock_tree_synthesis {*}$cts_options

# each macro clock pin joins the nearest leaf of its clock
foreach {iterm net} $macro_clock_pins {
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_[$net getName]" [$leaf getName]]} {
      continue
    }
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}
set_propagated_clock [all_clocks]

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
source $design_dir/clock.tcl

# timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $stage_dir/reports/cts.skew.rpt
report_timing_summary cts
report_cells cts
check_supplies
save_stage 4_cts
