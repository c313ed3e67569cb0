source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/checks.tcl

load_liberty
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(INPUT)
link_design $design_name
read_constraints

# outline snapped to the row and track grid
set row_height 0.27
set site_width 0.054
set core_x0 $core_margin_um
set core_y0 $core_margin_um
set core_x1 [expr {$core_x0 + floor($core_width_um / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor($core_height_um / $row_height) * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin_um}]
set die_y1 [expr {$core_y1 + $core_margin_um}]
initialize_floorplan -site $site_name -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
source $platform_dir/openRoad/make_tracks.tcl

source $design_dir/floorplan.tcl

tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

scan_swap

source [file dirname [info script]]/pdn.tcl

check_supplies
report_cells floorplan
save_stage 2_floorplan
