package require json
yosys -import

source $::env(SETUP)
source [file dirname $::env(SETUP)]/func_eco.tcl
set out $::env(STAGE_DIR)

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

set liberty_args {}
foreach lib [dict get $corner_libs slow] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

set slang_args {-D SYNTHESIS --ignore-assertions --top}
lappend slang_args $top
foreach dir [dict get $design inc] {
  lappend slang_args -I$dir
}
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
lappend slang_args {*}[dict get $design files]
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $top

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
memory_collect
memory_map
setundef -zero -init t:\$dff
synth -flatten -nofsm -top $top -run :fine
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
opt
setattr -unset init
opt_clean -purge
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_SDFF*
dfflibmap -liberty [lindex [vt_libs SS $vt_main] end] {*}$dont_use_args
opt
setundef -zero
abc {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
