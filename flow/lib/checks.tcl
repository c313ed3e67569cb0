# every endpoint constrained, every supply pin on its net
proc check_constraints {prefix} {
  set file $::stage_dir/reports/$prefix.unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $file
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    error "timing setup is incomplete, see $file"
  }
}

# the grid itself is judged only where every placed cell sits on a row
proc check_supplies {{grid 1}} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr missing
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are unconnected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}
