source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl

load_stage $::env(INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $design_dir/clock.tcl

# clock tree
clock_tree_synthesis {*}$cts_options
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
