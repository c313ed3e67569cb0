source $::env(SETUP)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# base netlist and cell places as laid out
read_db $::env(INPUT)
write_verilog $stage_dir/base.v
set block [ord::get_db_block]
set handle [open $stage_dir/base_places.txt w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "[$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
close $handle

# functional patch against the resynthesized revision
set libs [dict get $corner_libs slow]
exec python3 [file dirname [info script]]/func_eco_compare.py \
  --base $stage_dir/base.v --revised $::env(REVISED) --liberty {*}$libs \
  --locations $stage_dir/base_places.txt --hold scan_en=0 \
  --proofs $stage_dir/proofs --threads $::env(THREADS) \
  --report $stage_dir/reports/func_eco_compare.rpt --script $stage_dir/func_eco_edits.tcl >@ stdout 2>@ stderr
