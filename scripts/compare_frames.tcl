#!/usr/bin/env tclsh
# usage: tclsh scripts/compare_frames.tcl TREE TREE   (RTL of each tree, bench of this checkout)

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file join $root build compare_frames]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 2}]

proc fail {message} {
    puts "COMPARE FRAMES FAIL: $message"
    exit 1
}

source [file join $root scripts simulation.tcl]

if {[llength $argv] != 2} {
    fail "two RTL trees are needed, got '$argv'"
}
set trees {}
foreach tree $argv {
    set tree [file normalize $tree]
    if {![file exists [file join $tree design.json]]} {
        fail "$tree has no design.json"
    }
    lappend trees $tree
}

# a crashed or failed run still gives the frames that it sent
proc frames {program entry period} {
    global root
    catch {exec sh -c "cd $root && $program +verilator+seed+1 $entry +frames +period_ns=$period" 2>@1} output
    set passed [expr {[regexp -line {^BENCH PASS$} $output] && ![regexp {BENCH FAIL} $output]}]
    return [list $passed [regexp -all -inline -line {^FRAME .*$} $output]]
}

# first differing byte of two FRAME lines, counted from the start of the frame
proc first_byte {a b} {
    set a_bytes [lindex $a 5]
    set b_bytes [lindex $b 5]
    set length [expr {min([string length $a_bytes], [string length $b_bytes])}]
    for {set i 0} {$i < $length} {incr i 2} {
        if {[string range $a_bytes $i $i+1] ne [string range $b_bytes $i $i+1]} {
            return "byte [expr {$i / 2}]: [string range $a_bytes $i $i+1] against [string range $b_bytes $i $i+1]"
        }
    }
    return "lengths [lindex $a 3] and [lindex $b 3], endings '[lindex $a 4]' and '[lindex $b 4]'"
}

set design [json::json2dict [run cat [file join $root design.json]]]
set bench [dict get $design bench]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
file delete -force $work

set programs {}
foreach tree $trees label {a b} {
    puts "building $label from $tree"
    lappend programs [build $tree [file join $work $label] $bench]
}

set faults 0
set total 0
foreach entry [dict get $bench plusargs] {
    lassign [frames [lindex $programs 0] $entry $period] a_passed a_frames
    lassign [frames [lindex $programs 1] $entry $period] b_passed b_frames
    foreach passed [list $a_passed $b_passed] tree $trees {
        if {!$passed} {
            puts "run '$entry': no BENCH PASS with $tree"
            incr faults
        }
    }
    if {[llength $a_frames] == 0 || [llength $b_frames] == 0} {
        puts "run '$entry': no FRAME line ([llength $a_frames] and [llength $b_frames] frames)"
        incr faults
        continue
    }
    set differs 0
    foreach a $a_frames b $b_frames {
        if {$a ne $b} {
            if {$a eq "" || $b eq ""} {
                puts "run '$entry': [llength $a_frames] frames against [llength $b_frames]"
            } else {
                puts "run '$entry': egress frame [lindex $a 1] (query [lindex $a 2]) differs at [first_byte $a $b]"
            }
            set differs 1
            break
        }
    }
    if {$differs} {
        incr faults
    } else {
        puts "run '$entry': [llength $a_frames] frames equal"
        incr total [llength $a_frames]
    }
}
if {$faults > 0} {
    fail "$faults differences or failed runs"
}
puts "COMPARE FRAMES PASS: [llength [dict get $bench plusargs]] runs, $total frames equal"
