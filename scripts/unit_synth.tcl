# usage: yosys -c scripts/unit_synth.tcl, with UNIT and STAGE_DIR beside the flow's synthesis settings
package require json
yosys -import

source $::env(SETUP)
source flow/lib/synth_common.tcl
set out $::env(STAGE_DIR)
set unit $::env(UNIT)
file mkdir $out

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle

# the unit takes the queue size of the top, as it has in the design
set top_file [lsearch -inline -glob [dict get $design files] "*/[dict get $design top].sv"]
if {$top_file eq "" || ![regexp {parameter int QUERIES_IN_FLIGHT = ([0-9]+)} [exec cat $top_file] -> queries]} {
  error "no QUERIES_IN_FLIGHT default in the top among the design's files"
}

# cell views and sources
read_cell_views
read_sources $design $unit [list -G QUERIES_IN_FLIGHT=$queries]

# generic synthesis and mapping, as in the flow
synthesize_generic $unit

dfflibmap -liberty [lindex [vt_libs SS $vt_main] end] {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

tee -q -o $out/stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/$unit.v
