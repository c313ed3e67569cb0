# usage: tclsh scripts/check_scan_shift.tcl [NETLIST]
# NETLIST (or env NETLIST) defaults to the final netlist, WORK to build/checks/scan_shift
set name check_scan_shift
proc fail {reason} {
  puts "$::name FAIL: $reason"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set netlist build/dunleer_rrl/6_finish/6_final.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
if {[llength $argv]} {
  set netlist [lindex $argv 0]
}
set work build/checks/scan_shift
if {[info exists ::env(WORK)]} {
  set work $::env(WORK)
}

foreach tool {verilator yosys make timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
foreach file [list $netlist sim/fakeram_256x64.v sim/fakeregfile_128x64.v scripts/scan_shift_tb.sv] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# registers in the netlist
set handle [open $netlist]
set text [read $handle]
close $handle
set scan_registers [regexp -all -line {^\s*SDF[HL]x\w+_ASAP7_75t_S?L\s} $text]
set plain_registers [regexp -all -line {^\s*DFF\w+_ASAP7_75t_S?L\s} $text]
unset text
if {$scan_registers == 0} {
  fail "$netlist holds no scan register"
}

# cell models and the simulator
source scripts/sim_cells.tcl
file delete -force $work
if {[catch {cell_models $work} models]} {
  fail "cell models: $models"
}
set sources [concat scripts/scan_shift_tb.sv $netlist sim/fakeram_256x64.v sim/fakeregfile_128x64.v $models]
set options {--binary -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -CFLAGS -O1}
if {[catch {exec timeout 3600 verilator {*}$options --Mdir $work/obj {*}$sources >& $work/build.log}]} {
  set handle [open $work/build.log]
  set first ""
  regexp -line {^%Error.*$} [read $handle] first
  close $handle
  fail "verilator stopped ($first), see $work/build.log"
}

# shift every chain on its own clock, with the other clock stopped
set cycles [expr {$scan_registers + $plain_registers + 256}]
set window 64
set chain_clock {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 cfg_clk}
set failures {}
set lengths {}
set chained 0
foreach clock {clk cfg_clk} {
  set log $work/shift_$clock.log
  catch {exec timeout 1800 $work/obj/Vscan_shift_tb +cycles=$cycles +clocks=$clock +verilator+seed+7 >& $log}
  set handle [open $log]
  set lines [split [read $handle] \n]
  close $handle
  if {[lsearch -glob $lines "SCAN done $clock $cycles"] < 0} {
    fail "the $clock run did not finish, see $log"
  }
  foreach line $lines {
    if {[regexp {^SCAN (\d) (in|out) ([01x]+)$} $line -> chain kind bits]} {
      set stream($chain,$kind) $bits
    }
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    if {![info exists stream($chain,in)] || ![info exists stream($chain,out)]} {
      fail "chain $chain is missing from $log"
    }
    set pattern $stream($chain,in)
    set response $stream($chain,out)

    # a chain on the stopped clock must hold its output
    if {[dict get $chain_clock $chain] ne $clock} {
      if {[string length [string map {0 {} x {}} $response]] && [string length [string map {1 {} x {}} $response]]} {
        lappend failures "chain $chain changes while only $clock runs"
      }
      continue
    }

    # the pattern must come out whole, inverted or not, after the chain's length
    set inverse [string map {0 1 1 0} $pattern]
    set head [string range $pattern 0 [expr {$window - 1}]]
    set delay [string first $head $response]
    set parity even
    set inverted_delay [string first [string map {0 1 1 0} $head] $response]
    if {$inverted_delay >= 0 && ($delay < 0 || $inverted_delay < $delay)} {
      set delay $inverted_delay
      set pattern $inverse
      set parity odd
    }
    if {$delay < 0} {
      lappend failures "chain $chain does not flush in $cycles cycles of $clock"
      continue
    }
    set expected [string range $pattern 0 end-$delay]
    set seen [string range $response $delay end]
    if {$expected ne $seen} {
      set first 0
      while {[string index $expected $first] eq [string index $seen $first]} {
        incr first
      }
      lappend failures "chain $chain loses the pattern at bit $first after a delay of [expr {$delay + 1}]"
      continue
    }
    set length [expr {$delay + 1}]
    incr chained $length
    lappend lengths "$chain:$length"
    puts "  chain $chain on $clock: $length registers, [expr {$parity eq "odd" ? "inverting" : "not inverting"}]"
  }
  array unset stream
}

if {$plain_registers} {
  lappend failures "$plain_registers registers without scan"
}
if {![llength $failures] && $chained != $scan_registers} {
  lappend failures "the chains hold $chained registers, the netlist $scan_registers scan registers"
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "$name PASS: 8 chains flush a $cycles-bit pattern with scan_en high and resets inactive, lengths [join $lengths { }], $chained of $scan_registers scan registers; netlist $netlist"
