# via resistance for extraction, from the platform's correlation values (in kohm)
# The technology LEF gives the cut layers none. On run 6's routed database the extracted timing
# was the same with and without them, since the extraction rules carry the vias.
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
