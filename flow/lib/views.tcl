# hand-off views of the finished block, one corner a session because a
# timing model written with several corners loaded takes the slow delays
source $::env(SETUP)
set stage_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
# the timing models are written in the functional mode, not the flow's
set ::env(SIGNOFF_MODE) func
# and without the constraints' driving cells: write_timing_model counts a port's driving cell into
# every arc from it, and set_input_transition does not replace a driving cell in OpenSTA (run 20's
# views still read the clock port's BUFx2 delay), so set_driving_cell is a no-op while the SDC is read.
# The hand-off SDCs keep the driving cells, since each is written in a session of its own.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
source $platform_dir/setRC.tcl
# the ports take an ideal edge; the model's tables cover the top's own input slews
set_input_transition 0 [all_inputs]

source [file dirname [info script]]/rc.tcl
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/${design_name}_$corner.spef
# extraction does not annotate the timer, so the model would have no wire delays
read_spef $stage_dir/${design_name}_$corner.spef
write_timing_model -library_name ${design_name}_$corner $stage_dir/${design_name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design_name.lef
  write_verilog $stage_dir/$design_name.v
  # one SDC a mode, each written with its mode's constraints resolved, so that it reads without the
  # port budget procedures that the source SDC takes from the sign-off installation
  foreach mode {func shift} {
    exec env SIGNOFF_MODE=$mode CORNER=$corner OUTPUT=$stage_dir/${design_name}_$mode.sdc openroad -no_init -exit [file dirname [info script]]/views_sdc.tcl >@ stdout 2>@ stderr
  }
  file copy -force [file join [file dirname $::env(INPUT)] 6_final.gds] $stage_dir/$design_name.gds
}
