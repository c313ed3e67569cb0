source $::env(SETUP)
source [file dirname $::env(SETUP)]/func_eco.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# base netlist as laid out
read_db $::env(INPUT)
write_verilog $stage_dir/base.v

set handle [open $stage_dir/func_eco_patch.txt w]
puts $handle [join $eco_patch \n]
close $handle

# patch at the rectified points, proved against the resynthesized revision
set libs [dict get $corner_libs slow]
exec python3 [file dirname [info script]]/func_eco_rectify.py \
  --base $stage_dir/base.v --probe $::env(PROBE) --revised $::env(REVISED) --spec $stage_dir/func_eco_patch.txt \
  --liberty {*}$libs --hold scan_en=0 \
  --proofs $stage_dir/proofs --threads $::env(THREADS) --netlist $stage_dir/func_eco_patched.v \
  --report $stage_dir/reports/func_eco_compare.rpt --script $stage_dir/func_eco_edits.tcl >@ stdout 2>@ stderr
