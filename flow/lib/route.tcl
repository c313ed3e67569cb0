source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/detail.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# detailed route on the guides of the global-route stage
route_and_fill route
save_stage 5_route
extract_after_save 5_route
report_timing_summary route
report_cells route
