source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/balance.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $design_dir/clock.tcl

# global route
# at 0.25 run 4 kept 5 overflows after 50 extra iterations (25 minutes), at 31% usage
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global_route

# electrical, setup and hold repair on global-route parasitics
global_route -start_incremental
balance_clock_branches clk $clock_balance_window_ps $clock_delay_buffer {*}$clock_balance_passes_groute global_routing
# no clock reconvergence pessimism removal during setup repair, as in the tree stage
set ::sta_crpr_enabled 0
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
set ::sta_crpr_enabled 1
repair_hold
detailed_placement
# the incremental route of the repaired nets can end with congestion where a full route has none
# (run 13: GRT-0116 after the repair), so it is allowed here and the whole design is routed again
global_route -end_incremental -allow_congestion
global_route -congestion_report_file $stage_dir/reports/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary groute_repair

# hold again on the full route's clock wires: run 13 read +10.0 ps at the end of the first repair
# and -20.5 ps after the full route, on gated branches whose clock wires came out slower
global_route -start_incremental
repair_hold
detailed_placement
set hold_congestion $stage_dir/reports/congestion_hold.rpt
file delete $hold_congestion
tee -variable hold_route_log {global_route -end_incremental -allow_congestion -congestion_report_file $hold_congestion}
if {[regexp {GRT-0116|GRT-0115} $hold_route_log] || [file exists $hold_congestion]} {
  puts "hold buffers left congestion: the whole design is routed again"
  global_route -congestion_report_file $stage_dir/reports/congestion_hold_full.rpt -verbose
}
estimate_parasitics -global_routing
report_timing_summary groute_hold

# antenna repair
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary groute
report_cells groute
save_stage 5_groute
