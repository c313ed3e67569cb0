package require json
yosys -import

source $::env(SETUP)
source [file dirname [info script]]/synth_common.tcl
source [file dirname $::env(SETUP)]/func_eco.tcl
set out $::env(STAGE_DIR)

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

read_cell_views

read_sources $design $top

# probed signals
set kept 0
foreach {scope names} $eco_probe_wires {
  foreach name $names {
    set selection "w:$scope.$name"
    if {[catch {select -assert-any $selection}]} {
      error "probe wire $scope.$name is not in the design"
    }
    setattr -set keep 1 $selection
    incr kept
  }
}
puts "probe: $kept wires kept"

# the synthesis steps that fix register names, then a quick mapping
synthesize_generic $top
dfflibmap -liberty [lindex [vt_libs SS $vt_main] end] {*}$dont_use_args
opt
setundef -zero
abc {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
