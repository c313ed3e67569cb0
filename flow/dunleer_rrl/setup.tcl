set design_name dunleer_rrl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# libraries
set vt_main L
set vt_other {SL}
set macro_masters {fakeram_256x64 fakeregfile_128x64}

proc vt_libs {corner vt} {
  set tag [dict get {SS SS FF FF TT TT} $corner]
  set libs {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
  lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  return $libs
}

set corner_names {slow fast}
set corner_process {slow SS fast FF typical TT}
set corner_libs {}
foreach {corner process} $corner_process {
  set libs {}
  foreach vt [concat $vt_main $vt_other] {
    lappend libs {*}[vt_libs $process $vt]
  }
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  dict set corner_libs $corner $libs
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt [concat $vt_main $vt_other] {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
}

# synthesis
set clock_period_ps 1111
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* *_ASAP7_75t_SL}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan
# outline of the RTL freeze: run 8's synthesis gave 9,175.5 um2 of cells (Liberty) and
# 8,146.0 um2 of macros (LEF), so 50% utilization at 4:1 gives a core of 372.3 x 93.1 um
set design_area_um2 [expr {9175.5 + 8146.0}]
set utilization 0.50
set aspect_ratio 4.0
set core_width_um [expr {sqrt($design_area_um2 / $utilization * $aspect_ratio)}]
set core_height_um [expr {$core_width_um / $aspect_ratio}]
set core_margin_um 2.16
set site_name asap7sc7p5t
set west_zone_um 60.0
set min_channel_um 14.0
set macro_halo_um 1.0
set pin_layer_h M4
set pin_layer_v M5

# taps and power grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance_um 25
set supply_pin_layers {M8 M9}
set top_supply_layer M9
set mesh_pitch_um 21.6

# placement and optimization
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# the walker region must stay at 60% for the functional ECO, and in run 16 it grew from 55.7% at
# placement to 60.0% at global routing with the tree, repair and hold cells, so placement aims lower
set place_density 0.57
set port_buffer BUFx4_ASAP7_75t_L
set resize_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set setup_margin_ps 0
set hold_margin_ps 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set max_slvt_share 0.28
set scan_chains 8
set scan_cfg_chain 7
set sdc_file constraints/dunleer_rrl.sdc

# clock tree and route
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set clock_span_um 40
set clock_gate_region_um 60
