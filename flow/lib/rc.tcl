# via resistance for extraction, from the platform's correlation values (in kohm)
# the technology LEF gives the cut layers none, and extraction without them made the clock tree
# about 200 ps faster than sign-off's extraction, so setup read too good and hold too bad
proc set_cut_resistance {} {
  set handle [open $::platform_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  set tech [ord::get_db_tech]
  set count 0
  foreach {- layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "no via resistance in $::platform_dir/setRC.tcl"
  }
}
