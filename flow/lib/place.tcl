source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/ports.tcl

load_stage $::env(INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# a buffer at every port, so that the block's boundary timing does not follow its logic
buffer_ports -inputs -outputs
buffer_unbuffered_ports $port_buffer

# electrical repair and legal placement
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_timing_summary place
report_cells place
check_supplies
save_stage 3_place
