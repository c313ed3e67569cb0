proc fail {reason} {
  puts "endpoint_slack FAIL: $reason"
  exit 1
}

foreach variable {ODB CSV PARASITICS SETUP STAGE_DIR THREADS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set (ODB, CSV, PARASITICS, SETUP, STAGE_DIR and THREADS are needed)"
  }
}
set odb [file normalize $::env(ODB)]
set csv [file normalize $::env(CSV)]
set ::env(SETUP) [file normalize $::env(SETUP)]
set ::env(STAGE_DIR) [file normalize $::env(STAGE_DIR)]
foreach file [list $odb $::env(SETUP)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
set parasitics $::env(PARASITICS)
if {$parasitics ni {placement global_route extract}} {
  fail "unknown parasitics mode $parasitics (placement, global_route or extract)"
}

# clocks stay ideal until the tree is built, so the placement stage is timed without it
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) ne ""} {
  set clocks $::env(CLOCKS)
} elseif {[string match 3_* [file tail $odb]]} {
  set clocks ideal
} elseif {[regexp {^[456]_} [file tail $odb]]} {
  set clocks propagated
} else {
  fail "CLOCKS is not set and [file tail $odb] names no stage"
}
if {$clocks ni {ideal propagated}} {
  fail "unknown clock mode $clocks (ideal or propagated)"
}

set start_time [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source flow/lib/common.tcl
source flow/lib/rc.tcl

# database and constraints
load_liberty
read_db $odb
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints
if {$clocks eq "propagated"} {
  source $design_dir/clock.tcl
}
# RESERVE=off times the walker's carry registers against the period, as sign-off does, instead of
# the flow's reserve constraint, which is 100 ps shorter
if {[info exists ::env(RESERVE)] && $::env(RESERVE) ne ""} {
  if {$::env(RESERVE) eq "off"} {
    # read again here for its register list, which read_constraints keeps local
    source $design_dir/reserve.tcl
    unset_path_exceptions -to $carry_registers
  } elseif {$::env(RESERVE) ne "on"} {
    fail "unknown reserve mode $::env(RESERVE) (on or off)"
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# parasitics
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  # the layer adjustment is read from the global-route stage, so that both route alike
  set handle [open flow/lib/groute.tcl]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*set_global_routing_layer_adjustment\s.*$} $text adjustment]} {
    fail "no layer adjustment in flow/lib/groute.tcl"
  }
  eval $adjustment
  global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
  estimate_parasitics -global_routing
} else {
  # extract_parasitics leaves the timer without parasitics, so they are read back from the SPEF
  set_cut_resistance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/extracted.spef
  read_spef $stage_dir/extracted.spef
}

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [$pin instance] ref_name]
  set port [get_property $pin lib_pin_name]
  if {$cell in $::macro_masters} {
    return macro
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  if {[string match DFF* $cell] || [string match SDF* $cell]} {
    return $port
  }
  return other
}

# worst path to every endpoint of one check: slack, startpoint, clock arrival at the launching
# register, arrival at the startpoint, capture clock delay, data arrival and required time, and
# the cells from startpoint to endpoint
proc worst_paths {scene min_max} {
  set found [dict create]
  set ends [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count [sta::endpoint_count] -endpoint_path_count 1]
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $found $name] && [lindex [dict get $found $name] 1] <= $slack} {
      continue
    }
    set path [$end path]
    set start [$path start_path]
    set start_pin [$start pin]

    # the pins run back from the endpoint through the launch clock path
    set pins [$path pins]
    set cells {}
    set index 0
    foreach path_pin $pins {
      incr index
      if {![$path_pin is_top_level_port]} {
        lappend cells [get_full_name [$path_pin instance]]
      }
      if {$path_pin eq $start_pin} {
        break
      }
    }
    set clock_pin [lindex $pins $index]
    if {$clock_pin ne "" && ![get_property $clock_pin is_register_clock]} {
      set clock_pin ""
    }

    set record [list [endpoint_kind $pin] $slack [get_full_name $start_pin] $clock_pin \
      [sta::time_sta_ui [$start arrival]] [sta::time_sta_ui [$end target_clk_delay]] \
      [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]] \
      [llength [lsort -unique $cells]]]
    dict set found $name $record
  }

  # an arrival query searches again and frees the paths found above, so it waits until here
  # with ideal clocks the launch is the clock edge itself, and the pin property there returned
  # unrelated values of 5 ns and more
  dict for {name record} $found {
    set clock_pin [lindex $record 3]
    if {$clock_pin eq ""} {
      continue
    }
    if {$::clocks eq "ideal"} {
      set launch 0.0
    } else {
      set launch [get_property $clock_pin arrival_${min_max}_rise]
    }
    if {![string is double -strict $launch] || $launch < 0 || $launch > [lindex $record 4]} {
      fail "clock arrival $launch at [get_full_name $clock_pin] does not precede the startpoint arrival [lindex $record 4] for $name"
    }
    dict set found $name [lreplace $record 3 3 $launch]
  }
  return $found
}

proc csv_field {value} {
  if {[regexp {[",]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

proc ps {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.2f $value]
}

set setup [worst_paths slow max]
set hold [worst_paths fast min]
if {[dict size $setup] == 0} {
  fail "no setup endpoints in $odb"
}
if {[dict size $hold] == 0} {
  fail "no hold endpoints in $odb"
}

# one line per endpoint, hold fields empty where only setup is checked and the reverse
file mkdir [file dirname $csv]
set handle [open $csv w]
puts $handle "endpoint,kind,setup_slack_ps,setup_startpoint,setup_launch_ps,setup_start_ps,setup_capture_ps,setup_arrival_ps,setup_required_ps,setup_cells,hold_slack_ps,hold_startpoint,hold_launch_ps,hold_start_ps,hold_capture_ps,hold_arrival_ps,hold_required_ps,hold_cells"
set names [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
foreach name $names {
  set fields [list [csv_field $name]]
  set kind ""
  foreach check [list $setup $hold] {
    if {[dict exists $check $name]} {
      lassign [dict get $check $name] kind slack startpoint launch start capture arrival required cells
      lappend fields [ps $slack] [csv_field $startpoint] [ps $launch] [ps $start] [ps $capture] [ps $arrival] [ps $required] $cells
    } else {
      lappend fields "" "" "" "" "" "" "" ""
    }
  }
  puts $handle [join [linsert $fields 1 $kind] ,]
}
close $handle

set setup_worst [tcl::mathfunc::min {*}[lmap {name record} $setup {lindex $record 1}]]
set hold_worst [tcl::mathfunc::min {*}[lmap {name record} $hold {lindex $record 1}]]
puts "endpoint_slack: [file tail $odb] with $parasitics parasitics and $clocks clocks, [llength $names] endpoints ([dict size $setup] setup at slow, [dict size $hold] hold at fast, [sta::endpoint_count] timing endpoints)"
puts "endpoint_slack: worst setup [ps $setup_worst] ps, worst hold [ps $hold_worst] ps, [expr {[clock seconds] - $start_time}] s, written to $csv"
