package require json

proc run {args} {
    if {[catch {exec {*}$args 2>@1} output]} {
        fail "[lindex $args 0] failed: [string range $output end-2000 end]"
    }
    return $output
}

# behavioural stand-in for the one kit cell that the RTL instantiates
proc write_cell_models {folder} {
    file mkdir $folder
    set file [open [file join $folder cells.v] w]
    puts $file "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);"
    puts $file "  reg enable_latch;"
    puts $file "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;"
    puts $file "  assign GCLK = CLK & enable_latch;"
    puts $file "endmodule"
    close $file
    return [file join $folder cells.v]
}

# RTL and macro models of a tree, with the bench of this checkout
proc build {tree folder bench} {
    global threads root
    file mkdir $folder
    set design [json::json2dict [run cat [file join $tree design.json]]]
    set sources {}
    foreach name [concat [dict get $design files] [glob -directory [file join $tree sim] *.v]] {
        lappend sources [file join $tree $name]
    }
    lappend sources [write_cell_models $folder]
    foreach name [dict get $bench files] {
        lappend sources [file join $root $name]
    }
    set includes {}
    foreach name [dict get $design inc] {
        lappend includes "-I[file join $tree $name]"
    }
    foreach name [dict get $bench inc] {
        lappend includes "-I[file join $root $name]"
    }
    run verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        -j $threads --top-module [dict get $bench top] -Mdir [file join $folder obj] -o bench \
        {*}$includes {*}$sources
    return [file join $folder obj bench]
}

# cell model alone, for make: tclsh scripts/simulation.tcl cells FOLDER
if {[info script] eq $::argv0 && [lindex $::argv 0] eq "cells"} {
    write_cell_models [lindex $::argv 1]
}
