#!/usr/bin/env tclsh
# Compares the port traces of the current checkout with those of a reference
# revision (the trial RTL), run by run over the whole testbench.
#   tclsh scripts/port_traces.tcl ?REVISION? ?FILE ...?   default: the trial RTL, d69f656 (tag trial-rtl)
# Each FILE is copied from the current checkout into the reference tree before
# it is built, so that a unit that changed on purpose can be left out of the
# comparison. The RTL of each revision is built with the current bench, as the
# bench is built for sign-off, every run of design.json is run with +trace from
# the repository root, and the PORTS lines must be equal.

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set revision [expr {[llength $argv] > 0 ? [lindex $argv 0] : "d69f656"}]
set substituted [lrange $argv 1 end]
set label $revision
if {[llength $substituted] > 0} {
    append label " with [llength $substituted] files from the checkout"
}
set work [file join $root build port_traces]
set threads 4

proc fail {message} {
    puts "PORT TRACES FAIL: $message"
    exit 1
}

proc run {args} {
    if {[catch {exec {*}$args 2>@1} output]} {
        fail "[lindex $args 0] failed: [string range $output end-2000 end]"
    }
    return $output
}

# behavioural stand-in for the one kit cell that the RTL instantiates
proc write_cell_models {folder} {
    set file [open [file join $folder cells.v] w]
    puts $file "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);"
    puts $file "  reg enable_latch;"
    puts $file "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;"
    puts $file "  assign GCLK = CLK & enable_latch;"
    puts $file "endmodule"
    close $file
    return [file join $folder cells.v]
}

proc build {tree folder} {
    global threads root
    file mkdir $folder
    set design [json::json2dict [run cat [file join $tree design.json]]]
    set bench [dict get [json::json2dict [run cat [file join $root design.json]]] bench]
    set sources {}
    foreach name [concat [dict get $design files] [glob -directory [file join $tree sim] *.v]] {
        lappend sources [file join $tree $name]
    }
    lappend sources [write_cell_models $folder]
    foreach name [dict get $bench files] {
        lappend sources [file join $root $name]
    }
    set includes {}
    foreach folder_name [dict get $design inc] {
        lappend includes "-I[file join $tree $folder_name]"
    }
    foreach folder_name [dict get $bench inc] {
        lappend includes "-I[file join $root $folder_name]"
    }
    run verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        -j $threads --top-module [dict get $bench top] -Mdir [file join $folder obj] -o bench \
        {*}$includes {*}$sources
    return [list [file join $folder obj bench] [dict get $bench plusargs] $design]
}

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

set current [build $root [file join $work current_build]]
set reference [build $reference_tree [file join $work reference_build]]
set period [dict get [lindex [dict get [lindex $current 2] clocks] 0] period_ns]

set now [traces [lindex $current 0] [lindex $current 1] $period]
set then [traces [lindex $reference 0] [lindex $current 1] $period]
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
