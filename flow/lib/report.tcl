proc report_timing_summary {prefix} {
  set file $::stage_dir/reports/$prefix
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $file.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $file.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.drv.rpt
  set handle [open $file.summary.rpt w]
  puts $handle "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]"
  puts $handle "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]"
  puts $handle "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]"
  puts $handle "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]"
  close $handle
  report_design_area
  puts [exec cat $file.summary.rpt]
}

proc report_cells {prefix} {
  set block [ord::get_db_block]
  set counts [dict create all 0 slvt 0 flop 0 scan 0 tap 0 macro 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macro
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts tap
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr counts all
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[string match DFF* $name]} {
      dict incr counts flop
    }
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
  }
  set share [expr {[dict get $counts all] ? double([dict get $counts slvt]) / [dict get $counts all] : 0.0}]
  set handle [open $::stage_dir/reports/$prefix.cells.rpt w]
  puts $handle "cells [dict get $counts all]"
  puts $handle "cell_area_um2 [format %.1f $area]"
  puts $handle "plain_flops [dict get $counts flop]"
  puts $handle "scan_flops [dict get $counts scan]"
  puts $handle "taps [dict get $counts tap]"
  puts $handle "macros [dict get $counts macro]"
  puts $handle "slvt_cells [dict get $counts slvt]"
  puts $handle "slvt_share [format %.3f $share]"
  close $handle
  puts [exec cat $::stage_dir/reports/$prefix.cells.rpt]
  if {$share > $::max_slvt_share} {
    error "SLVT share [format %.3f $share] is over the limit of $::max_slvt_share"
  }
}
