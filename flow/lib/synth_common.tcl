# cell views, sources and generic synthesis shared by the yosys scripts
proc read_cell_views {} {
  set ::liberty_args {}
  foreach lib [dict get $::corner_libs slow] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
    lappend ::liberty_args -liberty $lib
  }
  set ::dont_use_args {}
  foreach pattern $::synth_dont_use {
    lappend ::dont_use_args -dont_use $pattern
  }
}

proc read_sources {design top {options {}}} {
  set slang_args [list -D SYNTHESIS --ignore-assertions {*}$options --top $top]
  foreach dir [dict get $design inc] {
    lappend slang_args -I$dir
  }
  foreach master $::macro_masters {
    lappend slang_args --blackboxed-module $master
  }
  lappend slang_args {*}[dict get $design files]
  read_slang {*}$slang_args
  setattr -unset init
  hierarchy -check -top $top
}

# generic synthesis up to the flop mapping; options such as -hieropt go to both synth runs
proc synthesize_generic {top {options {}}} {
  # register arrays are mapped to flops ahead of synth, whose memory passes would
  # move a read address register behind the read port and merge words that are
  # written together, so that registers keep their RTL names
  memory_collect
  memory_map

  # every flop starts at zero until the purge below, so that a flop which only
  # ever loads a one is kept. With no start value opt_dff ties it off.
  setundef -zero -init t:\$dff

  # state machines in their RTL encoding
  synth -flatten {*}$options -nofsm -top $top -run :fine
  synth {*}$options -top $top -run fine: -noabc
  chformal -remove
  delete t:\$print
  opt

  # a wire with a start value would name its net in the purge, so the values
  # are dropped first and registers keep the names of the crossing entries
  setattr -unset init
  opt_clean -purge

  # register names kept for equivalence
  splitnets
  yosys rename -wire t:\$_*DFF*
  yosys rename -wire t:\$_SDFF*
}

# flop and cell mapping and ties, as the flow maps; abc's constraints go to folder out
proc map_cells {out} {
  dfflibmap -liberty [lindex [vt_libs SS $::vt_main] end] {*}$::dont_use_args
  opt
  setundef -zero
  set constraints $out/abc.constr
  set handle [open $constraints w]
  puts $handle "set_driving_cell $::abc_driver"
  puts $handle "set_load $::abc_load_ff"
  close $handle
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$::liberty_args {*}$::dont_use_args -constr $constraints -D $::clock_period_ps
  splitnets
  opt_clean -purge
  hilomap -hicell {*}$::tie_high -locell {*}$::tie_low
}
