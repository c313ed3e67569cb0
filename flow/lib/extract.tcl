source $::env(SETUP)
source [file dirname [info script]]/rc.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT)
