source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/checks.tcl

load_stage $::env(INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
scan_stitch clk [expr {$scan_chains - 1}] cfg_clk $scan_cfg_chain {rst_n cfg_rst_n}
global_connect

check_constraints global
check_supplies 0
report_cells global
save_stage 3_global
