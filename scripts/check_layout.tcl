# usage: ODB=stage.odb openroad -no_init -exit scripts/check_layout.tcl
# ODB defaults to the final database, STAGE_DIR (reports) to build/checks/layout
set name check_layout
set failed 0
proc verdict {item ok detail} {
  if {$ok} {
    puts "$::name PASS: $item, $detail"
  } else {
    incr ::failed
    puts "$::name FAIL: $item, $detail"
  }
}

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source scripts/check_common.tcl
environment_defaults [list ODB build/dunleer_rrl/6_finish/6_final.odb SETUP flow/dunleer_rrl/setup.tcl STAGE_DIR build/checks/layout THREADS 4] {ODB SETUP}
set odb $::env(ODB)

# a tree is expected from the clock tree stage on, unless CLOCK_TREE says otherwise
set tree_expected [expr {![regexp {^[123]_} [file tail $odb]]}]
if {[info exists ::env(CLOCK_TREE)]} {
  set tree_expected [expr {!!$::env(CLOCK_TREE)}]
}

source flow/lib/common.tcl
if {[catch load_liberty message]} {
  fail "cannot read the Liberty files: $message"
}
set block [read_block $odb]

# threshold voltage mix
# macros, taps, fill and decaps are not counted, as in the flow's cell report
set slvt_limit 0.28
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $master_name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $master_name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "$odb holds no standard cell"
}
set share [expr {double($slvt) / $cells}]
verdict slvt_share [expr {$share <= $slvt_limit}] "$slvt of $cells cells are SLVT ([format %.1f [expr {100 * $share}]]%, limit [format %.0f [expr {100 * $slvt_limit}]]%)"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
set core_area [expr {([um [$core xMax]] - [um [$core xMin]]) * ([um [$core yMax]] - [um [$core yMin]])}]
if {$die_width <= 0 || $die_height <= 0 || $core_area <= 0} {
  fail "$odb has no die or core area"
}
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {$aspect >= 3.5 && $aspect <= 4.5}] "die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.0f [expr {$die_width * $die_height}]] um2, aspect [format %.2f $aspect] (a strip about four times as long as it is wide, 3.5 to 4.5 accepted)"

# taps are counted, fill and decaps are not
set used_share [expr {($cell_area + $macro_area) / $core_area}]
set utilization_limit [expr {$::utilization + 0.15}]
verdict utilization [expr {$used_share <= $utilization_limit}] "[format %.1f [expr {100 * $used_share}]]% of [format %.0f $core_area] um2 core ([format %.0f $cell_area] um2 cells and taps, [format %.0f $macro_area] um2 macros), limit [format %.0f [expr {100 * $utilization_limit}]]% (outline set for [format %.0f [expr {100 * $::utilization}]]%)"

# pin edges
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y0 [um [$die yMin]]
set north_end [expr {$die_y0 + 0.75 * $die_height}]
set middle [expr {$die_y0 + 0.5 * $die_height}]
set edges [dict create west 0 east 0 north 0 south 0]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [$bterm getName]
  incr signal_pins
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0} {
    incr misplaced
    puts "  $pin has no placed pin"
    continue
  }
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$x0 <= $die_x0 + 0.001} {
    set edge west
  } elseif {$x1 >= $die_x1 - 0.001} {
    set edge east
  } elseif {$y > $middle} {
    set edge north
  } else {
    set edge south
  }
  dict incr edges $edge
  if {[regexp {^(cfg_|scan_)} $pin]} {
    set ok [expr {$edge eq "west" && $y >= $north_end}]
  } elseif {$pin in {clk rst_n}} {
    set ok [expr {$edge eq "west" && abs($y - $middle) <= 0.1 * $die_height}]
  } elseif {[regexp {^(s_axis_|tick_1ms$)} $pin]} {
    set ok [expr {$edge eq "west"}]
  } elseif {[regexp {^m_axis_} $pin]} {
    set ok [expr {$edge eq "east"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "  $pin is on the $edge edge at y [format %.2f $y] um"
    }
  }
}
set edge_counts {}
dict for {edge count} $edges {
  lappend edge_counts "$edge $count"
}
verdict pin_edges [expr {$signal_pins > 0 && $misplaced == 0}] "$misplaced of $signal_pins signal pins off their edge ([join $edge_counts {, }]); register port and scan on the west edge above [format %.1f $north_end] um"

# clock tree
set clock_nets 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    incr clock_nets
  }
}
if {!$tree_expected} {
  puts "$name PASS: clock_tree, not judged before the clock tree stage ($clock_nets clock tree nets in [file tail $odb])"
} elseif {$clock_nets == 0} {
  verdict clock_tree 0 "no clock tree net in $odb"
} else {
  set ::clock_tree_built 1
  if {[catch {read_constraints} message]} {
    fail "constraints: $message"
  }
  source [file join [file dirname $::env(SETUP)] clock.tcl]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  tee -quiet -variable skew_report {report_clock_skew -setup -scenes slow}
  set path_skews {}
  foreach line [split $skew_report \n] {
    regexp {^Clock (\S+)} $line -> clock
    if {[regexp {^\s*([-0-9.]+) setup skew} $line -> value]} {
      dict set path_skews $clock $value
    }
  }
  foreach clock {clk cfg_clk} {
    tee -quiet -variable latency_report [list report_clock_latency -clocks $clock -scenes slow]
    set pins [llength [all_registers -clock $clock -clock_pins]]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $latency_report -> min_latency max_latency]} {
      verdict clock_tree/$clock 0 "report_clock_latency gave no latency line"
      continue
    }
    if {![dict exists $path_skews $clock]} {
      verdict clock_tree/$clock 0 "report_clock_skew gave no setup skew line"
      continue
    }
    verdict clock_tree/$clock [expr {$pins > 0}] "insertion delay [format %.1f $min_latency] to [format %.1f $max_latency] ps over $pins register clock pins, spread [format %.1f [expr {$max_latency - $min_latency}]] ps, setup skew [format %.1f [dict get $path_skews $clock]] ps with uncertainty, at the slow corner on placement parasitics; the specification sets no limit"
  }
}

if {$failed} {
  puts "$name FAIL: $failed items failed on $odb"
  exit 1
}
puts "$name PASS: every item passed on $odb"
