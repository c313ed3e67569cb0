# usage: yosys -c scripts/prove_hash.tcl, with HASH_WORK and optionally HASH_DESIGN,
# HASH_REVISION (default 1ecc44d), HASH_REFERENCE (a file in place of the revision)
# and HASH_SECONDS (time for each proof, default 1800)
set root [file normalize [file join [file dirname [info script]] ..]]
proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set design   [env_or HASH_DESIGN "$root/rtl/hash_unit.sv"]
set revision [env_or HASH_REVISION 1ecc44d]
set work     [env_or HASH_WORK "$root/build/prove_hash"]
file delete -force $work
file mkdir $work

proc verdict {result message} {
  puts "PROVE_HASH $result: $message"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# reference hash unit, renamed
if {[info exists ::env(HASH_REFERENCE)]} {
  set reference_text [exec cat $::env(HASH_REFERENCE)]
} elseif {[catch {exec git -C $root show $revision:rtl/hash_unit.sv} reference_text]} {
  verdict FAIL "reference not readable: $reference_text"
}
set handle [open $work/hash_unit_reference.sv w]
puts $handle [regsub {module hash_unit } $reference_text {module hash_unit_reference }]
close $handle

set handle [open $work/icg_model.v w]
puts $handle "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule"
close $handle

# both units as synthesis reads them
if {[catch {
  yosys read_slang -D SYNTHESIS --ignore-assertions $root/rtl/crc32c_pkg.sv $root/rtl/clock_gate.sv $work/icg_model.v \
    $work/hash_unit_reference.sv $design --top hash_unit_reference --top hash_unit
} message]} {
  verdict FAIL "sources not readable: $message"
}
yosys proc

# with a top marked, flatten would drop the other unit
yosys setattr -mod -unset top
yosys flatten
yosys opt_clean

# every register becomes an input for its output and outputs for its next
# value and its clock, so the gated clock of H1 is compared too
foreach module {hash_unit_reference hash_unit} {
  yosys select -assert-count 1 $module/w:bucket_crc
  yosys expose -evert-dff $module/t:\$dff
}
yosys opt_clean
yosys select -assert-none t:\$dff t:\$dffe t:\$sdff t:\$dlatch %u %u %u

# the register sets must be the same, name for name
set ports {}
foreach module {hash_unit_reference hash_unit} {
  yosys tee -q -o $work/$module.ports select -list $module/x:*
  set handle [open $work/$module.ports]
  set names {}
  foreach line [split [read $handle] \n] {
    if {[string match $module/* $line]} {
      lappend names [string range $line [string length $module/] end]
    }
  }
  close $handle
  dict set ports $module [lsort $names]
}
set reference_ports [dict get $ports hash_unit_reference]
set design_ports [dict get $ports hash_unit]
if {$reference_ports ne $design_ports} {
  set missing {}
  set added {}
  foreach name $reference_ports {
    if {$name ni $design_ports} { lappend missing $name }
  }
  foreach name $design_ports {
    if {$name ni $reference_ports} { lappend added $name }
  }
  verdict FAIL "register sets differ, only in the reference: $missing, only in $design: $added"
}
set registers [llength [lsearch -all $design_ports *.q]]

# the bucket CRC is cut in both units and proved apart. Its cone is linear in
# the CRC state for each select, which SAT solvers prove slowly and BDDs at once.
foreach module {hash_unit_reference hash_unit} {
  yosys expose -cut $module/w:bucket_crc
}
yosys setundef -zero
yosys design -save cut

# the inputs that expose adds reach the miter as undriven bits, which
# write_aiger makes free inputs as it should, with a warning for each bit.
yosys logger -nowarn {Treating undriven bit [a-z]+_miter\.\\in_}

proc write_miter {name} {
  yosys miter -equiv -flatten hash_unit_reference hash_unit ${name}_miter
  yosys hierarchy -top ${name}_miter
  yosys techmap
  yosys opt -fast
  yosys aigmap
  yosys opt_clean
  yosys write_aiger -zinit $::work/$name.aig
}

# the unit with the bucket CRC as a shared input
foreach module {hash_unit_reference hash_unit} {
  yosys delete -port $module/w:bucket_crc
}
write_miter unit

# the bucket CRC alone
yosys design -load cut
foreach module {hash_unit_reference hash_unit} {
  yosys delete -output $module/o:* $module/w:bucket_crc %d
}
yosys opt_clean
write_miter bucket

proc prove {name commands seconds} {
  catch {exec timeout $seconds yosys-abc -c "read_aiger $::work/$name.aig; strash; $commands" 2>@1} text
  set handle [open $::work/$name.log a]
  puts $handle $text
  close $handle
  if {[regexp {UNSATISFIABLE|Networks are equivalent} $text]} {
    return PASS
  } elseif {[regexp {SATISFIABLE|NOT EQUIVALENT|are not equivalent} $text]} {
    return DIFFERS
  }
  return UNDECIDED
}

set seconds [env_or HASH_SECONDS 1800]
set unit_result [prove unit iprove $seconds]

# SAT finds a difference in the bucket CRC quickly, but only BDDs prove it equal
set bucket_result [prove bucket iprove 60]
if {$bucket_result eq "UNDECIDED"} {
  set bucket_result [prove bucket "collapse; strash; iprove" $seconds]
}
puts "unit with the bucket CRC cut: $unit_result"
puts "bucket CRC: $bucket_result"
if {$unit_result ne "PASS" || $bucket_result ne "PASS"} {
  verdict FAIL "unit $unit_result, bucket CRC $bucket_result (logs in $work)"
}
verdict PASS "$design matches the reference in all outputs and the next values and clocks of $registers registers"
