source [file dirname [info script]]/common.tcl

read_db $::env(INPUT)

# a net named like an instance makes the netlist illegal Verilog
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
write_db $stage_dir/6_final.odb

# stream copy of the routes
# short end stubs are left out of the copy. KLayout joins a wire end segment shorter than its
# extension into the segment before it and ends the joined path with the stub's zero extension,
# which leaves the wire 6 nm short of the database at M2 pins of the scan flops. Such a stub lies
# inside the end extension of the segment before it and adds no metal.
set half_width ""
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set width [expr {[$layer getWidth] / 2.0}]
    if {$half_width eq "" || $width < $half_width} {
      set half_width $width
    }
  }
}
set via_names [dict create]
foreach via [concat [[ord::get_db_tech] getVias] [$block getVias]] {
  dict set via_names [$via getName] 1
}

set handle [open $stage_dir/6_final.def]
set def_text [read $handle]
close $handle
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text $nets_start]
set pairs [regexp -all -inline -indices -start $nets_start \
  {\( (-?\d+|\*) (-?\d+|\*) \)(\s+\( (-?\d+|\*) (-?\d+|\*) (\d+) \))} $def_text]
set stream_text ""
set copied 0
set stubs 0
foreach {pair first_x first_y stub end_x end_y extension} $pairs {
  if {[lindex $pair 0] > $nets_end} {
    break
  }
  lassign [lmap range [list $first_x $first_y $end_x $end_y $extension] {
    string range $def_text {*}$range
  }] x1 y1 x2 y2 end_extension
  if {$y2 eq "*" && $x1 ne "*" && $x2 ne "*"} {
    set length [expr {abs($x2 - $x1)}]
  } elseif {$x2 eq "*" && $y1 ne "*" && $y2 ne "*"} {
    set length [expr {abs($y2 - $y1)}]
  } else {
    continue
  }
  if {$length + $end_extension >= $half_width} {
    continue
  }
  # only a stub that follows a segment, not one that starts a wire
  set before [string range $def_text [expr {[lindex $pair 0] - 48}] [expr {[lindex $pair 0] - 1}]]
  set previous [lindex [regexp -all -inline {\S+} $before] end]
  if {$previous ne ")" && ![dict exists $via_names $previous]} {
    continue
  }
  append stream_text [string range $def_text $copied [expr {[lindex $stub 0] - 1}]]
  set copied [expr {[lindex $stub 1] + 1}]
  incr stubs
}
append stream_text [string range $def_text $copied end]
unset def_text
set handle [open $stage_dir/6_final_stream.def w]
puts -nonewline $handle $stream_text
close $handle
unset stream_text
puts "finish: $stubs short wire ends left out of the stream copy of the routes"

# stream out with the kit's cell layouts
set layouts [list]
foreach vt [concat $vt_main $vt_other] {
  lappend layouts $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
# the macros have no layout, so their empty cells are allowed
set ::env(GDS_ALLOW_EMPTY) {fake.*}
# run-time copy of the kit's layer setup that finds the LEF files by full path, because its own
# paths count from the folder of the DEF and a missed technology LEF drops every via
set handle [open $platform_dir/KLayout/asap7.lyt]
set setup_text [read $handle]
close $handle
set lef_lines ""
foreach lef [concat [list $tech_lef] $cell_lefs] {
  append lef_lines "<lef-files>$lef</lef-files>\n"
}
regsub {<lef-files>[^<]*</lef-files>} $setup_text [string trimright $lef_lines] setup_text
set handle [open $stage_dir/asap7.lyt w]
puts -nonewline $handle $setup_text
close $handle

exec klayout -zz -rd design_name=$design_name -rd in_def=$stage_dir/6_final_stream.def -rd in_files=[join $layouts " "] -rd out_file=$stage_dir/6_final.gds -rd tech_file=$stage_dir/asap7.lyt -rd layer_map= -rd seal_file= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
