source [file dirname [info script]]/rc.tcl

# detailed route, antenna check and fill of each threshold flavor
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
}

# extraction after the database is written: extract_parasitics drops the router's patch wires
# (minimum-area and via-enclosure patches), and a database saved after it breaks the rules
# that the router met. extract_parasitics does not annotate the timer, so the SPEF is read
# back before the stage reports timing.
proc extract_after_save {name} {
  set_cut_resistance
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::stage_dir/$name.spef
  read_parasitics $::stage_dir/$name.spef
}
