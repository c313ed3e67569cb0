package require json
set handle [open [lindex $argv 0]]
set design [json::json2dict [read $handle]]
close $handle

# the fields that synthesis reads, so that a change to the bench list does not redo the flow
if {[lindex $argv 1] eq "synth"} {
  puts "top [dict get $design top]"
  puts "inc [dict get $design inc]"
  puts "files [dict get $design files]"
  exit 0
}
puts [join [dict get $design files] " "]
