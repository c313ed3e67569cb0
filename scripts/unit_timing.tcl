# usage: sta -no_init -exit scripts/unit_timing.tcl, with UNIT and STAGE_DIR as for scripts/unit_synth.tcl
source $::env(SETUP)
set out $::env(STAGE_DIR)
set unit $::env(UNIT)

# slow corner cells and the unit's netlist
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_verilog $out/$unit.v
link_design $unit

# clk figures of the SDC's functional mode
# The SDC is read in a separate interpreter that records its commands, because
# its ports and the sign-off helpers that it sources belong to the top.
set sdc [interp create]
$sdc eval {
  set ::env(SIGNOFF_MODE) func
  set calls {}
  proc source {file} {}
  proc unknown {args} {
    lappend ::calls $args
    return {}
  }
}
set handle [open constraints/$design_name.sdc]
$sdc eval [read $handle]
close $handle
set period ""
set uncertainty ""
set cell_derate ""
set net_derate ""
set driver ""
foreach call [$sdc eval {set calls}] {
  set command [lindex $call 0]
  set options [lrange $call 1 end]
  if {$command eq "create_clock" && [lsearch -exact $options clk] >= 0} {
    set period [lindex $options [expr {[lsearch -exact $options -period] + 1}]]
  } elseif {$command eq "set_clock_uncertainty" && [lindex $options 0] eq "-setup"} {
    set uncertainty [lindex $options 1]
  } elseif {$command eq "set_timing_derate" && [llength $options] == 3 && [lindex $options 0] eq "-late"} {
    if {[lindex $options 1] eq "-cell_delay"} {
      set cell_derate [lindex $options 2]
    } elseif {[lindex $options 1] eq "-net_delay"} {
      set net_derate [lindex $options 2]
    }
  } elseif {$command eq "set_driving_cell"} {
    set driver [lrange $options 0 3]
  }
}
interp delete $sdc
foreach name {period uncertainty cell_derate net_derate driver} {
  if {[set $name] eq ""} {
    error "no $name for clk in constraints/$design_name.sdc"
  }
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $uncertainty [get_clocks clk]
set_timing_derate -late -cell_delay $cell_derate
set_timing_derate -late -net_delay $net_derate
set_driving_cell {*}$driver [all_inputs]

# unit ports sit at registers of the design, so they take no delay of their own
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]

# endpoint groups by register name, each with the unit that must hold it
# The carry loop has three state registers. The functional ECO changes the
# terms into reported and into the W2 outputs of the eco group, so these carry
# its reserve as well.
set groups {
  w2_outputs     label_walker {(^|\.)walk_}
  carry          label_walker {(^|\.)carry\[[0-9]+\]}
  phase          label_walker {(^|\.)phase\[[0-9]+\]}
  reported       label_walker {(^|\.)reported(\$|$)}
  carry_loop     label_walker {(^|\.)(carry\[[0-9]+\]|phase\[[0-9]+\]|reported(\$|$))}
  eco_outputs    label_walker {(^|\.)walk_(record_valid|record_status|name_any|tail_valid)}
  h1_sum         hash_unit    {(^|u_hash\.)h1_sum\[[0-9]+\]}
  request_bucket hash_unit    {(^|u_hash\.)request_bucket\[[0-9]+\]}
  request_tag    hash_unit    {(^|u_hash\.)request_tag\[[0-9]+\]}
  frame_bucket   hash_unit    {(^|u_hash\.)frame_bucket\[[0-9]+\]}
  pending        hash_unit    {(^|u_hash\.)pending\[[0-9]+\]}
}
set endpoints {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach {group owner pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend endpoints $group [get_pins -of_objects $register -filter "direction == input && name == D"]
    }
  }
}

# W1 registers by their clock gates, since synthesis renames them after their loads
foreach gate {u_gate_w1 u_gate_first} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet *$gate.u_icg/GCLK]]] {
    if {[get_property $pin direction] eq "input"} {
      dict lappend endpoints w1 [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && name == D"]
    }
  }
}
if {[dict exists $endpoints w1]} {
  lappend groups w1 label_walker {}
}

set report [open $out/unit_timing.txt w]
puts $report "unit $unit, clk $period ps, setup uncertainty $uncertainty ps, late derate cell $cell_derate net $net_derate"
foreach {group owner pattern} $groups {
  if {![dict exists $endpoints $group]} {
    if {$unit eq $owner} {
      error "no registers of group $group in $unit"
    }
    continue
  }
  set path [find_timing_paths -path_delay max -to [dict get $endpoints $group]]
  puts $report [format "worst slack %-14s %8.1f ps  (%d endpoints, from %s to %s)" $group \
    [get_property $path slack] [llength [dict get $endpoints $group]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set path [find_timing_paths -path_delay max]
puts $report [format "worst slack %-14s %8.1f ps  (from %s to %s)" overall [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/worst_paths.rpt
puts [exec cat $out/unit_timing.txt]
