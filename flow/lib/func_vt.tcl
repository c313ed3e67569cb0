# setup touch-up of the functional ECO by threshold swaps on its routed database
# The ECO stage adds the patch in free sites and routes only its nets, and the revision's walker
# record then missed the period: -43.2 ps at SS on run 20's revision (walk_record_status[1], from
# frame_first through the base's too-long logic, the patch's rectified too_long and the base's
# status logic). A cell swapped to its SLVT twin keeps its outline, pins and wires, so the routed
# database and its extracted parasitics stay valid and nothing is routed again. The swaps are
# cells resized in place, not cells added or moved.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/checks.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $design_dir/clock.tcl
# the ECO stage's SPEF, extracted from the same database after it was written
read_parasitics $::env(SPEF)
report_timing_summary func_vt_start

# a few ps above zero: the swaps change no wire, and the flow's extracted report has equalled
# sign-off's setup figure (runs 18 to 20)
set target_ps 3.0
set max_swaps 60

proc slvt_twin {master} {
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(SDF|DFF|ICG|DLL|HB)} $master]} {
    return ""
  }
  set twin [regsub {_L$} $master {_SL}]
  if {![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

# on the worst path, the LVT stage with the longest delay is swapped, until the target is met
set handle [open $stage_dir/reports/func_vt_swaps.rpt w]
set swaps 0
while {1} {
  # the carry registers keep the flow's 100 ps reserve, which the revision does not need
  set path ""
  foreach candidate [find_timing_paths -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1] {
    if {![string match u_front.u_walker.carry* [get_full_name [get_property $candidate endpoint]]]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} {
    error "no path outside the carry registers among the worst 40"
  }
  set slack_ps [get_property $path slack]
  if {$slack_ps >= $target_ps} {
    break
  }
  if {$swaps >= $max_swaps} {
    close $handle
    error "setup still [format %.1f $slack_ps] ps after $swaps swaps"
  }
  set best ""
  set best_delay 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set twin [slvt_twin [get_property $inst ref_name]]
      if {$twin ne "" && $arrival - $previous > $best_delay} {
        set best $inst
        set best_twin $twin
        set best_delay [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    close $handle
    error "no LVT cell left on the worst path, setup [format %.1f $slack_ps] ps"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $handle "[get_full_name $best] [get_property $best ref_name] $best_twin stage [format %.1f $best_delay] ps, worst [format %.1f $slack_ps] ps at $endpoint"
  replace_cell $best [lindex [get_lib_cells */$best_twin] 0]
  incr swaps
}
close $handle
puts [exec cat $stage_dir/reports/func_vt_swaps.rpt]
puts "func_vt: $swaps cells swapped to SLVT"
# a faster cell shortens hold paths too
if {[sta::worst_slack_cmd min] < 0} {
  error "hold missed after the swaps"
}

save_stage 5_func_vt
report_timing_summary func_vt
report_cells func_vt
