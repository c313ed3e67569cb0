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

exec klayout -zz -rd design_name=$design_name -rd in_def=$stage_dir/6_final.def -rd in_files=[join $layouts " "] -rd out_file=$stage_dir/6_final.gds -rd tech_file=$stage_dir/asap7.lyt -rd layer_map= -rd seal_file= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
