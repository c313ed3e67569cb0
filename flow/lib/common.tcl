source $::env(SETUP)
set design_dir [file dirname $::env(SETUP)]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports
set_thread_count $::env(THREADS)

proc load_liberty {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# one SPEF for each corner: read once, the fast corner's hold read a few ps off sign-off's
proc read_parasitics {spef} {
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
  }
}

proc load_stage {odb} {
  load_liberty
  read_db $odb
  read_constraints
}

proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::sdc_file]
  puts $sdc_log
  # a warning here is mostly a name that matches nothing
  if {[regexp {WARNING|ERROR} $sdc_log]} {
    error "constraints read with warnings"
  }
  source $::platform_dir/setRC.tcl
  set_dont_use [get_lib_cells $::resize_dont_use]
  source $::design_dir/reserve.tcl
}

proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
  write_sdc -no_timestamp $::stage_dir/$name.sdc
}

# hold repair may use the kit's delay cells, which the platform's dont-use list bars with the
# other xp cells
proc repair_hold {} {
  set cells [get_lib_cells $::hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $::hold_margin_ps
  set_dont_use $cells
}
