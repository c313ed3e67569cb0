source $::env(SETUP)
source $platform_dir/liberty_suppressions.tcl
define_corners $::env(CORNER)
foreach lib [dict get $corner_libs $::env(CORNER)] {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $::env(OUTPUT)
