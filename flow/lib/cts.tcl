source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/leaves.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/gates.tcl
source [file dirname [info script]]/balance.tcl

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

# gates at their registers, then the tree
place_clock_gates $clock_gate_region_um
detailed_placement
clock_tree_synthesis {*}$cts_options

# each macro is clocked by a copy of the nearest leaf buffer of its clock, driven from the same
# net, so that it sees the latency of the flops on that leaf without loading them
set block [ord::get_db_block]
set macro_clock_nets [dict create]
foreach {iterm net} $macro_clock_pins {
  set inst [$iterm getInst]
  if {[dict exists $macro_clock_nets [$inst getName]]} {
    $iterm connect [dict get $macro_clock_nets [$inst getName]]
    continue
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e12
  # the register tree's leaves (clk_regs) when the builder split one off, else the clock's own
  set root [string map {. \\. [ \\[ ] \\]} [$net getName]]
  set leaves {}
  foreach pattern [list "^clknet_leaf_\\d+_${root}_regs\$" "^clknet_leaf_\\d+_${root}\$"] {
    foreach leaf [$block getNets] {
      if {[regexp $pattern [$leaf getName]]} {
        lappend leaves $leaf
      }
    }
    if {[llength $leaves]} {
      break
    }
  }
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$net getName] for [$inst getName]"
  }
  set input_net ""
  foreach pin [$best getITerms] {
    if {[$pin isInputSignal]} {
      set input_net [$pin getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_[regsub -all {[.\[\]]} [$inst getName] _]]
  set output_net [odb::dbNet_create $block clknet_macro_[regsub -all {[.\[\]]} [$inst getName] _]]
  $output_net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $input_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output_net
    }
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  $iterm connect $output_net
  dict set macro_clock_nets [$inst getName] $output_net
  puts "macro clock [$inst getName] on a copy of [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

split_wide_clock_nets $clock_span_um
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
source $design_dir/clock.tcl

# branches and leaves to the free registers' latency, then chains again by leaf, then timing repair
balance_clock_branches clk $clock_balance_window_ps $clock_delay_buffer {*}$clock_balance_passes_tree
estimate_parasitics -placement
scan_restitch clk [expr {$scan_chains - 1}] cfg_clk $scan_cfg_chain {rst_n cfg_rst_n}
estimate_parasitics -placement
# clock reconvergence pessimism removal is off during setup repair: with it each move's timing update
# took 0.2 to 4.6 s on run 13's tree, 25 to 40 times longer than without, and the repair then over-fixes
# by the removed pessimism only. Hold repair keeps it: without it run 13 read 13,722 hold misses at
# global routing (worst -27.6 ps), against a worst of -8.2 ps with it.
set ::sta_crpr_enabled 0
repair_design
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100
set ::sta_crpr_enabled 1
repair_hold
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $stage_dir/reports/cts.skew.rpt
report_timing_summary cts
report_cells cts
check_supplies
save_stage 4_cts
