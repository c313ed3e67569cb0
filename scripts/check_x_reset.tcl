# usage: tclsh scripts/check_x_reset.tcl [NETLIST]
# NETLIST (or env NETLIST) defaults to the synthesized netlist, WORK to build/checks/x_reset
set name check_x_reset
proc fail {reason} {
  puts "$::name FAIL: $reason"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set netlist build/dunleer_rrl/1_synth/dunleer_rrl.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
if {[llength $argv]} {
  set netlist [lindex $argv 0]
}
set work build/checks/x_reset
if {[info exists ::env(WORK)]} {
  set work $::env(WORK)
}

foreach tool {iverilog vvp yosys timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
foreach file [list $netlist sim/fakeram_256x64.v sim/fakeregfile_128x64.v scripts/x_reset_tb.sv] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# cell models
source scripts/sim_cells.tcl
file delete -force $work
if {[catch {cell_models $work} models]} {
  fail "cell models: $models"
}

# four-state gate-level simulation
set sources [concat scripts/x_reset_tb.sv $netlist sim/fakeram_256x64.v sim/fakeregfile_128x64.v $models]
if {[catch {exec timeout 1200 iverilog -g2012 -o $work/x_reset.vvp -s x_reset_tb {*}$sources >& $work/compile.log}]} {
  set handle [open $work/compile.log]
  set first ""
  regexp -line {^.*error.*$} [read $handle] first
  close $handle
  fail "iverilog stopped ($first), see $work/compile.log"
}
catch {exec timeout 1800 vvp -n $work/x_reset.vvp >& $work/sim.log}
set handle [open $work/sim.log]
set log [read $handle]
close $handle
set ports {}
foreach line [split $log \n] {
  if {[string match "X_RESET unknown*" $line]} {
    puts "  [string range $line 8 end]"
  }
  if {[regexp {^X_RESET port (\S+) unknown in (\d+) samples} $line -> port count]} {
    lappend ports "$port ($count)"
  }
}
if {![regexp {X_RESET summary clk_samples (\d+) cfg_samples (\d+) unknowns (\d+) ready_after_both (-?\d+) ready_after_rst_n (-?\d+)} $log -> clk_samples cfg_samples unknowns ready_both ready_alone]} {
  fail "the simulation gave no summary, see $work/sim.log"
}
if {$unknowns} {
  fail "$unknowns unknown samples of the control outputs: [join $ports {, }]; see $work/sim.log"
}
if {$ready_both < 0 || $ready_alone < 0} {
  fail "s_axis_tready did not rise after reset (after both: $ready_both, after rst_n alone: $ready_alone), so init never ended"
}
puts "$name PASS: no unknown control output in $clk_samples clk and $cfg_samples cfg_clk samples after 50 ns resets (both, rst_n alone, cfg_rst_n alone); s_axis_tready rose $ready_both and $ready_alone cycles after release; netlist $netlist"
