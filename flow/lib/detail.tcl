# detailed route, antenna check, fill of each threshold flavor and extraction
proc route_and_fill {name} {
  detailed_route -output_drc $::stage_dir/reports/$name.drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::stage_dir/reports/$name.antenna.rpt

  # every gap takes the implant of its row
  set fillers {}
  foreach vt [concat $::vt_main $::vt_other] {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${master}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_supplies 0

  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}
