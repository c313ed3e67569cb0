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

map_cells $out
insbuf -buf {*}$min_buffer
check -assert -mapped

tee -q -o $out/stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/$unit.v
