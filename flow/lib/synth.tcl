package require json
yosys -import

source $::env(SETUP)
source [file dirname [info script]]/synth_common.tcl
set out $::env(STAGE_DIR)
file mkdir $out/reports

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
if {$top ne $design_name} {
  error "design.json names top $top, the flow is set up for $design_name"
}

# cell views
read_cell_views

# sources
read_sources $design $top

# generic synthesis
synthesize_generic $top

# mapping
map_cells $out
insbuf -buf {*}$min_buffer

# reports and netlist
tee -o $out/reports/check.rpt check
tee -o $out/reports/stat.rpt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
