# usage: tclsh stage.tcl STAGE_DIR OUTPUT INPUT... -- COMMAND...
# runs COMMAND in a fresh STAGE_DIR unless OUTPUT exists and the inputs' content is unchanged
set split [lsearch -exact $argv --]
if {$split < 2} {
  puts stderr "usage: stage.tcl STAGE_DIR OUTPUT INPUT... -- COMMAND..."
  exit 2
}
set stage_dir [lindex $argv 0]
set output [file join $stage_dir [lindex $argv 1]]
set inputs [lrange $argv 2 [expr {$split - 1}]]
set command [lrange $argv [expr {$split + 1}] end]
set name [file tail $stage_dir]

foreach input $inputs {
  if {![file isfile $input]} {
    puts stderr "$name: input $input is missing"
    exit 1
  }
}
# content only: the same inputs under another folder (a run copied to another OUT) match
set digest ""
foreach input $inputs {
  append digest [lindex [exec sha256sum $input] 0] "\n"
}
append digest "\ncommand $command\nthreads $::env(THREADS)\n"
set digest [lindex [exec sha256sum << $digest] 0]

set stamp $stage_dir/stamp
if {[file exists $stamp] && [file exists $output]} {
  set handle [open $stamp]
  set previous [string trim [read $handle]]
  close $handle
  if {$previous eq $digest} {
    puts "$name: up to date"
    exit 0
  }
}

file delete -force $stage_dir
file mkdir $stage_dir
set ::env(STAGE_DIR) $stage_dir
set log $stage_dir/$name.log
puts "$name: running, log in $log"
set start [clock seconds]
if {[catch {exec {*}$command > $log 2>@1} message]} {
  catch {puts [exec tail -n 25 $log]}
  puts stderr "$name: failed"
  exit 1
}
if {![file exists $output]} {
  puts stderr "$name: finished without writing $output"
  exit 1
}
set handle [open $stamp w]
puts $handle $digest
close $handle
puts "$name: done in [expr {[clock seconds] - $start}] s"
