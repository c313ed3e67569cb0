# usage: ODB=stage.odb openroad -no_init -exit scripts/check_clock_skew.tcl
# ODB defaults to the final database, STAGE_DIR (report) to build/checks/clock_skew
# limits in ps from CLK_SKEW_LIMIT_SS_PS and CLK_SKEW_LIMIT_FF_PS
set name check_clock_skew

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
cd $root
source scripts/check_common.tcl
environment_defaults [list ODB build/dunleer_rrl/6_finish/6_final.odb SETUP flow/dunleer_rrl/setup.tcl STAGE_DIR build/checks/clock_skew THREADS 4 CLK_SKEW_LIMIT_SS_PS 60 CLK_SKEW_LIMIT_FF_PS 40] {ODB SETUP}
set limits [dict create slow $::env(CLK_SKEW_LIMIT_SS_PS) fast $::env(CLK_SKEW_LIMIT_FF_PS)]
dict for {corner limit} $limits {
  if {![string is double -strict $limit] || $limit <= 0} {
    fail "skew limit for $corner is '$limit'"
  }
}
set start [clock seconds]
set odb [file normalize $::env(ODB)]
set stage_dir [file normalize $::env(STAGE_DIR)]
file mkdir $stage_dir

# one corner a session, because OpenSTA mixes the latencies of corners loaded together
if {[info exists ::env(CORNER)]} {
  source flow/lib/common.tcl
  set corner $::env(CORNER)
  source $platform_dir/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  read_constraints
  source $design_dir/clock.tcl
  set_propagated_clock [all_clocks]
  if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(PARASITICS)
    # unused input ports and the tree's dummy loads drive no net, a clock net must be annotated
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
      fail "report_parasitic_annotation gave no count"
    }
    set block [ord::get_db_block]
    foreach {- driver} [regexp -all -inline -line {^ (\S+)$} $annotation] {
      set slash [string last / $driver]
      set net NULL
      if {$slash > 0} {
        set inst [$block findInst [string range $driver 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set net [[$inst findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
        }
      } elseif {[$block findBTerm $driver] ne "NULL"} {
        set net [[$block findBTerm $driver] getNet]
      }
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        fail "clock net [$net getName] has no parasitics"
      }
    }
  }
  # arrivals are nominal, because the timing sign-off applies the on-chip variation derates itself
  unset_timing_derate

  # gate groups
  # a clone of a gate is named after it, or else shares its enable with a gate named u_icg
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  proc gate_group {inst} {
    set gate [$inst getName]
    set group ""
    foreach other $::gates {
      if {$other ne $gate && [string first $other $gate] == 0 && [string length $other] > [string length $group]} {
        set group $other
      }
    }
    if {$group ne ""} {
      return $group
    }
    set enable [[$inst findITerm ENA] getNet]
    if {$enable ne "NULL" && ![string match *u_icg $gate]} {
      foreach iterm [$enable getITerms] {
        set other [[$iterm getInst] getName]
        if {$other ne $gate && [[$iterm getMTerm] getName] eq "ENA" && [string match *u_icg $other]} {
          return $other
        }
      }
    }
    return $gate
  }

  # branch class of a clock net: the nearest gate or SRAM copy above it
  proc branch {net} {
    set key [$net getName]
    if {[info exists ::branch_of($key)]} {
      return $::branch_of($key)
    }
    set result [list free ""]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set result [list [gate_group $inst] [$inst getName]]
      } elseif {[string match clkbuf_macro_* [$inst getName]]} {
        set result [list sram ""]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set result [branch [$input getNet]]
            break
          }
        }
      }
    }
    set ::branch_of($key) $result
    return $result
  }

  # register and macro clock pins
  # all_registers finds some of the macro pins too, so the list is keyed by pin name
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach inst [find_macros] {
    foreach iterm [$inst getITerms] {
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL" && ![dict exists $sinks $pin_name]} {
        dict set sinks $pin_name [get_pins $pin_name]
      }
    }
  }

  # arrival of the rising edge
  set arrivals {}
  foreach pin [dict values $sinks] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk cfg_clk}} {
      fail "[get_full_name $pin] is clocked by '$clocks'"
    }
    set clock [lindex $clocks 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "[get_full_name $pin] has no clock arrival ($arrival)"
    }
    lassign [branch [[sta::sta_to_db_pin $pin] getNet]] class gate
    dict lappend arrivals $clock [list $arrival $class $gate [get_full_name $pin]]
  }

  proc spread {entries} {
    set values [lmap entry $entries {lindex $entry 0}]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real -index 0 $entries]
    return [list [llength $values] [lindex $sorted 0 0] [expr {$sum / [llength $values]}] [lindex $sorted end 0] [lindex $sorted 0] [lindex $sorted end]]
  }
  foreach clock {clk cfg_clk} {
    if {![dict exists $arrivals $clock]} {
      fail "no register or macro clock pin on $clock"
    }
    set entries [dict get $arrivals $clock]
    puts "RESULT [list clock $clock {*}[spread $entries]]"
    set classes {}
    set clones {}
    foreach entry $entries {
      dict lappend classes [lindex $entry 1] $entry
      if {[lindex $entry 2] ne ""} {
        dict lappend clones [list [lindex $entry 1] [lindex $entry 2]] $entry
      }
    }
    foreach class [lsort [dict keys $classes]] {
      puts "RESULT [list class $clock $class {*}[lrange [spread [dict get $classes $class]] 0 3]]"
    }
    foreach key [lsort [dict keys $clones]] {
      if {[llength [lsearch -all -exact -index 0 [dict keys $clones] [lindex $key 0]]] > 1} {
        puts "RESULT [list clone $clock {*}$key {*}[lrange [spread [dict get $clones $key]] 0 3]]"
      }
    }
  }
  exit 0
}

# parasitics, extracted once for both corners when the database is routed
set block [read_block $odb]
set clock_nets 0
set wired 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    incr clock_nets
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$clock_nets == 0} {
  fail "$odb has no clock tree"
}
if {$wired > 0} {
  set parasitics $stage_dir/clock_skew.spef
  if {[catch {exec env INPUT=$odb OUTPUT=$parasitics openroad -no_init -exit flow/lib/extract.tcl > $stage_dir/extract.log 2>@1} message]} {
    fail "extraction failed, see $stage_dir/extract.log"
  }
  set parasitic_source "extracted ($wired routed nets)"
} else {
  set parasitics placement
  set parasitic_source "estimated from placement"
}

# corner sessions
set results {}
foreach corner {slow fast} {
  set log $stage_dir/clock_skew_$corner.log
  if {[catch {exec env CORNER=$corner PARASITICS=$parasitics ODB=$odb STAGE_DIR=$stage_dir openroad -no_init -exit $script > $log 2>@1}]} {
    fail "the $corner session failed, see $log"
  }
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {[string match "RESULT *" $line]} {
      dict lappend results $corner [lrange $line 1 end]
    }
  }
  close $handle
}

# report
set report [open $stage_dir/clock_skew.rpt w]
proc out {line} {
  puts $line
  puts $::report $line
}
proc pin_branch {entry} {
  lassign $entry - class gate pin
  if {$gate ne "" && $gate ne $class} {
    return "$pin ($class, clone $gate)"
  }
  return "$pin ($class)"
}
out "clock arrivals of the rising edge in ps, without derates, parasitics $parasitic_source, on $odb"
set failed 0
foreach corner {slow fast} {
  set process [dict get {slow SS fast FF} $corner]
  set tag [string tolower $process]
  set found 0
  out ""
  out [format "%-7s %-8s %-66s %6s %7s %7s %7s" $process clock branch pins min mean max]
  foreach result [dict get $results $corner] {
    lassign $result kind clock
    if {$kind eq "class"} {
      lassign $result - - class count minimum mean maximum
      out [format "%-7s %-8s %-66s %6d %7.1f %7.1f %7.1f" $process $clock $class $count $minimum $mean $maximum]
    } elseif {$kind eq "clone"} {
      lassign $result - - class gate count minimum mean maximum
      out [format "%-7s %-8s %-66s %6d %7.1f %7.1f %7.1f" $process $clock "  clone $gate" $count $minimum $mean $maximum]
    }
  }
  foreach result [dict get $results $corner] {
    lassign $result kind clock count minimum mean maximum early late
    if {$kind ne "clock"} {
      continue
    }
    set skew [expr {$maximum - $minimum}]
    set extremes "earliest [pin_branch $early], latest [pin_branch $late]"
    out [format "%-7s %-8s %-66s %6d %7.1f %7.1f %7.1f" $process $clock "all, skew [format %.1f $skew]" $count $minimum $mean $maximum]
    out "$process $clock $extremes"
    if {$clock eq "clk"} {
      incr found
      set limit [dict get $limits $corner]
      puts "FIGURE clk_skew_${tag}_ps [format %.1f $skew]"
      puts "FIGURE clk_insertion_${tag}_max_ps [format %.1f $maximum]"
      if {$skew > $limit} {
        incr failed
        out "$name FAIL: clk skew at $process is [format %.1f $skew] ps over $count pins, limit $limit ps, $extremes"
      } else {
        out "$name PASS: clk skew at $process is [format %.1f $skew] ps over $count pins, limit $limit ps"
      }
    } else {
      puts "FIGURE ${clock}_skew_${tag}_ps [format %.1f $skew]"
    }
  }
  if {$found != 1} {
    close $report
    fail "the $corner session gave no clk result"
  }
}
close $report
puts "$name: [expr {[clock seconds] - $start}] s, report in $stage_dir/clock_skew.rpt"
if {$failed} {
  exit 1
}
