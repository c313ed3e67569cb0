source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# detailed route on the guides of the global-route stage
detailed_route -output_drc $stage_dir/reports/route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $stage_dir/reports/antenna.rpt

# fill and supplies
# fill of each threshold flavor, so that every gap takes the implant of its row
set fillers {}
foreach vt [concat $vt_main $vt_other] {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_supplies 0

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary route
report_cells route
save_stage 5_route
