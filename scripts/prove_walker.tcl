# Combinational equivalence of the label walker's W2 logic against the trial RTL.
#   yosys -c scripts/prove_walker.tcl
# Environment: WALKER_DESIGN (default rtl/label_walker.sv), WALKER_REVISION (the
# trial RTL, default d69f656), WALKER_REFERENCE (a file in place of the revision),
# WALKER_WORK (default build/prove_walker), WALKER_SECONDS (time for each case,
# default 14400), WALKER_JOBS (cases side by side, default 4), WALKER_CASES (a
# regular expression that picks cases by name, for a rerun; such a run never passes).
#
# The trial walker is read with the name length fix of scripts/prove_walker_trial.patch
# applied: a name past the length limit sets name_long and ends the walk, and its
# record waits for the last beat of the frame. The checkout's walker has the same
# register and phase encoding, so the miter pairs them. A patch that does not
# apply without fuzz fails the run.
#
# Both walkers are read, and two groups of W1 registers become wires. The beat
# group (data, keep and jump targets of both, and the group reach and entries of
# the restructured walker) loads at every beat from the beat alone. The first-beat
# group (the DNS offset, the IPv6 flag and the prefix CRC of both, and the name
# start, limit, start lane and length offset of the restructured walker) loads
# at the first beat of a frame from the TUSER ports alone. Each group then
# always belongs to one set of port values, which the miter leaves free. This is
# sound only if every register of a group loads at the same edges, so the script
# asserts one clock for each group (and one enable for the trial RTL's first-beat
# group, whose hold mux becomes an enable) and a design without loops after the
# mapping. The miter does not compare clock gate enables: the beat gate's
# enable (beat_valid) and the first-beat gate's (beat_valid & beat_start) are
# taken from the RTL. Every other register becomes a pair of ports, and a miter
# compares all outputs and next states. The miter is split by the lane where
# the chase starts: a frame's first beat starting at each lane (beat_dns_offset
# 0 to 19), a later beat starting at each lane (carry 0 to 31), and the starts
# beyond the beat (beat_dns_offset 20 to 127, carry 32 to 511). Each case fixes
# those inputs and is proved by ABC's iprove; every case must be proved equal.

set root [file normalize [file join [file dirname [info script]] ..]]
proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set design   [env_or WALKER_DESIGN "$root/rtl/label_walker.sv"]
set revision [env_or WALKER_REVISION d69f656]
set work     [env_or WALKER_WORK "$root/build/prove_walker"]
set seconds  [env_or WALKER_SECONDS 14400]
set jobs     [env_or WALKER_JOBS 4]
set picked   [env_or WALKER_CASES ""]
file delete -force $work
file mkdir $work

proc verdict {result message} {
  puts "PROVE_WALKER $result: $message"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# reference W2 from the trial RTL, renamed
if {[info exists ::env(WALKER_REFERENCE)]} {
  set reference_text [exec cat $::env(WALKER_REFERENCE)]
} elseif {[catch {exec git -C $root show $revision:rtl/label_walker.sv} reference_text]} {
  verdict FAIL "trial reference not readable: $reference_text"
}
set unpatched [open "$work/label_walker_unpatched.sv" w]
puts $unpatched $reference_text
close $unpatched

# name length fix of the checkout, in the trial RTL's terms
set fix "$root/scripts/prove_walker_trial.patch"
if {[catch {exec patch --force --silent --fuzz=0 --reject-file=- --output=$work/label_walker_patched.sv $work/label_walker_unpatched.sv $fix < /dev/null} message]} {
  verdict FAIL "$fix does not apply to the trial reference: $message"
}
set reference_text [exec cat $work/label_walker_patched.sv]
set reference [open "$work/label_walker_trial.sv" w]
puts $reference [regsub {module label_walker } $reference_text {module label_walker_trial }]
close $reference

# the clock gate only clocks registers that are cut below
set model [open "$work/icg_model.v" w]
puts $model "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule"
close $model

# W1 registers of the beat and of the first beat become wires
set wire_map [open "$work/dff_wire.v" w]
puts $wire_map "(* techmap_celltype = \"\$dff\" *)\nmodule dff_wire (CLK, D, Q);\n  parameter WIDTH = 1;\n  parameter CLK_POLARITY = 1;\n  input CLK;\n  input \[WIDTH-1:0\] D;\n  output \[WIDTH-1:0\] Q;\n  assign Q = D;\nendmodule"
puts $wire_map "(* techmap_celltype = \"\$dffe\" *)\nmodule dffe_wire (CLK, EN, D, Q);\n  parameter WIDTH = 1;\n  parameter CLK_POLARITY = 1;\n  parameter EN_POLARITY = 1;\n  input CLK;\n  input EN;\n  input \[WIDTH-1:0\] D;\n  output \[WIDTH-1:0\] Q;\n  assign Q = D;\nendmodule"
close $wire_map

yosys read_slang $root/rtl/crc32c_pkg.sv $root/rtl/prefix_hash.sv $root/rtl/clock_gate.sv $work/icg_model.v \
  $work/label_walker_trial.sv $design --top label_walker_trial --top label_walker
yosys proc
yosys opt_clean
set wire_groups {
  label_walker_trial beat  {}         {w1_data w1_keep w1_target*}
  label_walker_trial first beat_start {w1_dns_offset w1_ipv6 w1_prefix_crc}
  label_walker       beat  {}         {w1_data w1_keep w1_target* w1_reach* w1_entry*}
  label_walker       first {}         {w1_dns_offset w1_ipv6 w1_prefix_crc w1_name_start w1_limit_high w1_limit_low w1_start_name w1_start_near w1_length_offset}
}
foreach {module group enable names} $wire_groups {
  set selection {}
  foreach name $names {
    set registers "$module/w:$name %ci1:+\$dff,\$dffe\[Q\] $module/w:$name %d"
    yosys select -assert-min 1 {*}$registers
    lappend selection {*}$registers
  }
  yosys select -set $group {*}$selection

  # the trial RTL holds its first-beat group with a mux, which becomes the enable
  if {$enable ne ""} {
    yosys opt_dff @$group
    yosys select -set $group {*}$selection
    yosys select -assert-count 1 @$group %ci1:+\$dffe\[EN\] @$group %d
    yosys select -assert-count 1 @$group %ci1:+\$dffe\[EN\] @$group %d $module/w:$enable %i
  }

  # one clock for the group
  yosys select -assert-count 1 @$group %ci1:+\$dff,\$dffe\[CLK\] @$group %d
  yosys techmap -map $work/dff_wire.v @$group
}

# a register left with a hold mux becomes a loop
yosys check -assert
foreach module {label_walker_trial label_walker} {
  yosys select -assert-none $module/t:\$dffe
  yosys expose -evert-dff $module/t:\$dff
}
yosys opt_clean

# out-of-range index muxes of the trial chase are unreachable
yosys setundef -zero
yosys miter -equiv -flatten label_walker_trial label_walker walker_miter
yosys hierarchy -top walker_miter
yosys select -assert-none walker_miter/t:\$dff walker_miter/t:\$dlatch %u
yosys flatten
yosys techmap
yosys opt -fast
foreach port {in_frame_first in_carry.q in_beat_dns_offset trigger} {
  yosys select -assert-count 1 walker_miter/w:$port
}
yosys design -save miter

# cases: name, then (port, bits) pairs; bits fix the port's upper bits, most
# significant first, and leave the lower bits free
proc bits {value width} {
  set text ""
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    append text [expr {($value >> $bit) & 1}]
  }
  return $text
}
set cases {}
for {set offset 0} {$offset < 32} {incr offset} {
  set kind [expr {$offset < 20 ? "first_lane[expr {$offset + 12}]" : "first_beyond$offset"}]
  lappend cases [list $kind in_frame_first 1 in_beat_dns_offset [bits $offset 7]]
}
lappend cases [list first_beyond64 in_frame_first 1 in_beat_dns_offset 1]
lappend cases [list first_beyond32 in_frame_first 1 in_beat_dns_offset 01]
for {set lane 0} {$lane < 32} {incr lane} {
  lappend cases [list next_lane$lane in_frame_first 0 in_carry.q [bits $lane 9]]
}
lappend cases [list next_beyond256 in_frame_first 0 in_carry.q 1]
lappend cases [list next_beyond128 in_frame_first 0 in_carry.q 01]
lappend cases [list next_beyond64 in_frame_first 0 in_carry.q 001]
lappend cases [list next_beyond32 in_frame_first 0 in_carry.q 0001]

# the cases cover every value of (frame_first, start) once: count them
set widths {in_frame_first 1 in_carry.q 9 in_beat_dns_offset 7}
set first 0
set next 0
foreach case $cases {
  lassign $case name - kind port fixed
  set count [expr {1 << ([dict get $widths $port] - [string length $fixed])}]
  if {$kind eq "1"} { incr first $count } else { incr next $count }
}
if {$first != 128 || $next != 512} {
  verdict FAIL "the cases cover $first of 128 name offsets and $next of 512 carries"
}
set case_count [llength $cases]
if {$picked ne ""} {
  set cases [lsearch -all -inline -regexp -index 0 $cases $picked]
  if {[llength $cases] == 0} {
    verdict FAIL "no case matches $picked"
  }
}

foreach case $cases {
  set name [lindex $case 0]
  yosys design -load miter
  yosys cd walker_miter
  foreach {port fixed} [lrange $case 1 end] {
    set width [dict get $widths $port]
    set low [expr {$width - [string length $fixed]}]
    yosys delete -port w:$port
    yosys select -assert-count 1 w:$port
    yosys connect -set "$port\[[expr {$width - 1}]:$low\]" "[string length $fixed]'b$fixed"
    if {$low > 0} {
      yosys add -input free_$name $low
      yosys connect -set "$port\[[expr {$low - 1}]:0\]" free_$name
    }
  }
  yosys cd ..
  yosys opt -fast
  yosys aigmap
  yosys opt_clean
  yosys write_aiger -zinit $work/$name.aig
}

# prove the cases, JOBS at a time
set queue $cases
set running {}
set results {}
proc start_case {case} {
  global work seconds running
  set name [lindex $case 0]
  set pipe [open "|timeout $seconds yosys-abc -c {read_aiger $work/$name.aig; strash; iprove} 2>@1" r]
  fconfigure $pipe -blocking 0
  dict set running $pipe [list $name ""]
  fileevent $pipe readable [list read_case $pipe]
}
proc read_case {pipe} {
  global running results work
  lassign [dict get $running $pipe] name text
  append text [read $pipe]
  if {![eof $pipe]} {
    dict set running $pipe [list $name $text]
    return
  }
  fconfigure $pipe -blocking 1
  catch {close $pipe}
  dict unset running $pipe
  set log [open "$work/$name.log" w]
  puts $log $text
  close $log
  if {[regexp {Networks are equivalent|UNSATISFIABLE} $text]} {
    set result PASS
  } elseif {[regexp {NOT EQUIVALENT|SATISFIABLE|are not equivalent} $text]} {
    set result DIFFERS
  } else {
    set result UNDECIDED
  }
  puts "case $name: $result"
  lappend results $name $result
  set ::wake 1
}
while {[llength $queue] > 0 || [dict size $running] > 0} {
  while {[llength $queue] > 0 && [dict size $running] < $jobs} {
    start_case [lindex $queue 0]
    set queue [lrange $queue 1 end]
  }
  vwait ::wake
}

set passed 0
set failed {}
foreach {name result} $results {
  if {$result eq "PASS"} { incr passed } else { lappend failed "$name $result" }
}
if {[llength $failed] > 0} {
  verdict FAIL "[llength $failed] of [llength $cases] cases not proved equal: [join $failed {, }] (logs in $work)"
}
if {[llength $cases] < $case_count} {
  verdict FAIL "only $passed of $case_count cases were run, all proved equal"
}
verdict PASS "W2 of $design matches the trial RTL in all $passed cases"
