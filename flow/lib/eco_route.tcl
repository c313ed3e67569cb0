source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/detail.tcl

load_stage $::env(INPUT)
# the constraints are read again once the tree flag is set, or the report times ideal clocks
set ::clock_tree_built 1
read_constraints
source $design_dir/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set name $::env(ROUTE_NAME)
set stage $::env(ROUTE_STAGE)
route_and_fill $name
save_stage $stage
extract_after_save $stage
report_timing_summary $name
report_cells $name
