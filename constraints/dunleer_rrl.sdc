set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk
set clk_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk
set cfg_period 10000.0
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# both clocks
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macros have a typical view only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan enable, left free in the flow so that shift paths get repaired too
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

proc port_budget {arrival inputs outputs delay} {
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $delay $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $delay $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

set clk_share [expr {0.4 * $clk_period}]
set cfg_share [expr {0.4 * $cfg_period}]
set ingress_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set egress_out [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]
set cfg_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_out [get_ports {cfg_ack cfg_rdata*}]

# ingress stream, time tick, egress stream
if {$mode ne "shift"} {
  port_budget $clk_arrival $ingress_in [get_ports s_axis_tready] 420
  port_budget $clk_arrival [get_ports tick_1ms] {} 500
  port_budget $clk_arrival [get_ports m_axis_tready] $egress_out 450
} else {
  port_budget $clk_arrival [concat $ingress_in [get_ports {tick_1ms m_axis_tready}]] [concat $egress_out [get_ports s_axis_tready]] $clk_share
}

# register port
if {$mode ne "shift"} {
  port_budget $cfg_arrival $cfg_in $cfg_out 4500
} else {
  port_budget $cfg_arrival $cfg_in $cfg_out $cfg_share
}

# scan, chains 0 to 6 on clk and chain 7 on cfg_clk
port_budget $clk_arrival [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}] $clk_share
port_budget $cfg_arrival [get_ports {scan_in[7]}] [get_ports {scan_out[7]}] $cfg_share
if {$mode ne "shift"} {
  port_budget $clk_arrival [get_ports scan_en] {} $clk_share
}

# resets
# rst_n and cfg_rst_n are asynchronous at their pins and reach only their synchronizers, so they
# get a bound of one fast clock period instead of a budget and no hold check. The zero input
# delay only makes the bound start at the pin.
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$cfg_arrival 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# crossings between clk and cfg_clk
# the register port handshake crosses as levels through synchronizers with its data held
# stable, so each direction is bounded by one fast clock period and has no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# scan enable
# func and shift hold scan_en constant, so sign-off times no path from it. The flow leaves it
# free so that shift paths get hold repair, and bounds its paths at the shift period. At the clk
# period its paths into the clock gates' test enables set the worst slack after the tree
# (-335 ps) and took repair effort from the functional paths.
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
}
