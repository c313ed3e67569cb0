source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/ports.tcl

# continuous integration only: the global placement made legal without the placement stage's repair,
# so that keep-outs, taps and supplies can be checked on a legal database in a few minutes
load_stage $::env(INPUT)

buffer_ports -inputs -outputs
buffer_unbuffered_ports $port_buffer
detailed_placement
global_connect
check_placement -verbose

check_constraints legal
check_supplies
report_cells legal
save_stage 3_legal
