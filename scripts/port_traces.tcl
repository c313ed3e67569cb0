#!/usr/bin/env tclsh
# Compares the port traces of the current checkout with those of a reference
# revision (the trial RTL), run by run over the whole testbench.
#   tclsh scripts/port_traces.tcl ?REVISION? ?FILE ...?   default: the trial RTL, d69f656 (tag trial-rtl)
# Each FILE is copied from the current checkout into the reference tree before
# it is built, so that a unit that changed on purpose can be left out of the
# comparison. The RTL of each revision is built with the current bench, as the
# bench is built for sign-off, every run of design.json is run with +trace from
# the repository root, and the PORTS lines must be equal.
# PORT_TRACES_PATCHES names patch files that are then applied to the reference
# tree, for a functional fix whose unit was restructured since the reference.
# PORT_TRACES_THREADS sets the Verilator build threads (default 4), and
# PORT_TRACES_WORK the work folder (default build/port_traces).

set root [file normalize [file join [file dirname [info script]] ..]]
set revision [expr {[llength $argv] > 0 ? [lindex $argv 0] : "d69f656"}]
set substituted [lrange $argv 1 end]
set label $revision
if {[llength $substituted] > 0} {
    append label " with [llength $substituted] files from the checkout"
}
set work [expr {[info exists ::env(PORT_TRACES_WORK)] ? $::env(PORT_TRACES_WORK) : [file join $root build port_traces]}]
set threads [expr {[info exists ::env(PORT_TRACES_THREADS)] ? $::env(PORT_TRACES_THREADS) : 4}]

proc fail {message} {
    puts "PORT TRACES FAIL: $message"
    exit 1
}

source [file join $root scripts simulation.tcl]

proc traces {program plusargs period} {
    global root
    set result {}
    foreach entry $plusargs {
        set output [run sh -c "cd $root && $program +verilator+seed+1 $entry +trace +period_ns=$period"]
        set lines [regexp -all -inline -line {^PORTS .*$} $output]
        if {[llength $lines] == 0} {
            fail "the run '$entry' printed no PORTS line"
        }
        if {![regexp -line {^BENCH PASS$} $output]} {
            fail "the run '$entry' did not pass with $program"
        }
        dict set result $entry $lines
    }
    return $result
}

file delete -force $work
file mkdir $work
set reference_tree [file join $work reference]
foreach name $substituted {
    if {![file isfile [file join $root $name]]} {
        fail "no file $name in the checkout"
    }
}
run git -C $root worktree add --force --detach $reference_tree $revision
foreach name $substituted {
    file copy -force [file join $root $name] [file join $reference_tree $name]
    puts "reference: $name from the checkout"
}
set patches [expr {[info exists ::env(PORT_TRACES_PATCHES)] ? $::env(PORT_TRACES_PATCHES) : ""}]
foreach patch $patches {
    if {[catch {exec patch -d $reference_tree -p1 --forward --batch --no-backup-if-mismatch < [file join $root $patch]} message]} {
        fail "$patch does not apply to the reference: $message"
    }
    puts "reference: $patch applied"
    append label " and $patch"
}

set design [json::json2dict [run cat [file join $root design.json]]]
set bench [dict get $design bench]
set current [build $root [file join $work current_build] $bench]
set reference [build $reference_tree [file join $work reference_build] $bench]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

set now [traces $current [dict get $bench plusargs] $period]
set then [traces $reference [dict get $bench plusargs] $period]
run git -C $root worktree remove --force $reference_tree

set differing 0
dict for {entry lines} $now {
    if {![dict exists $then $entry]} {
        fail "the reference has no run '$entry'"
    }
    set old [dict get $then $entry]
    if {$lines ne $old} {
        incr differing
        foreach a $lines b $old {
            if {$a ne $b} {
                puts "run '$entry': first difference: now '$a', reference '$b'"
                break
            }
        }
    } else {
        puts "run '$entry': [llength $lines] checkpoints equal"
    }
}
if {$differing > 0} {
    fail "$differing runs differ from $label"
}
puts "PORT TRACES PASS: [dict size $now] runs equal to $label"
