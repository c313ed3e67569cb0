# usage: ODB=placed.odb SETUP=flow/dunleer_rrl/setup.tcl openroad -no_init -exit scripts/check_floorplan.tcl
set failed 0
set passed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

foreach variable {ODB SETUP} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "FAIL inputs: $variable does not name a readable file"
    exit 1
  }
}
set ::env(STAGE_DIR) [file dirname $::env(ODB)]
set ::env(THREADS) 1
source $::env(SETUP)
source [file dirname [info script]]/../flow/lib/scan.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL inputs: $::env(ODB) holds no block"
  exit 1
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# routing layers
verdict routing_layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] "signal layers $min_routing_layer to $max_routing_layer"
set supply_layers {}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL" || ![llength [$found getBTerms]]} {
    verdict supply_pins 0 "$net has no block pin"
    continue
  }
  foreach bterm [$found getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
verdict supply_pins [expr {$top_supply_layer in $supply_layers && [lsearch -not -exact -all -inline $supply_layers M8] eq [lsearch -all -inline $supply_layers M9]}] "supply pins on [lsort -unique $supply_layers]"

# outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict aspect [expr {$aspect >= 3.5 && $aspect <= 4.5}] "core [format %.1f [expr {$core_x1 - $core_x0}]] x [format %.1f [expr {$core_y1 - $core_y0}]] um, aspect [format %.2f $aspect]"
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set placed_share [expr {$used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
verdict utilization [expr {$placed_share <= $::utilization + 0.15}] "[format %.1f [expr {100 * $placed_share}]]% of the core, outline set for [format %.0f [expr {100 * $::utilization}]]%"

# macros
verdict macro_count [expr {[llength $macros] == 14}] "[llength $macros] macros"
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  lappend boxes [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $orient]
  verdict orientation/$name [expr {$orient in {R0 MY}}] $orient
  verdict fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
}
foreach item $boxes {
  lassign $item name x0 y0 x1 y1 orient
  set resting [expr {abs($y0 - $core_y0) < 0.001}]
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {abs($oy1 - $y0) < 0.001 && $ox0 < $x1 && $ox1 > $x0 && abs($oy0 - $core_y0) < 0.001} {
      set resting 1
    }
  }
  verdict flush_south/$name $resting "bottom at [format %.3f $y0] um, core edge at [format %.3f $core_y0] um"

  # the pin edge faces a channel or the open core
  set pin_x [expr {$orient eq "R0" ? $x0 : $x1}]
  set gap [expr {$core_x1 - $core_x0}]
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name eq $name || $oy0 >= $y1 || $oy1 <= $y0} continue
    if {$orient eq "R0" && $ox1 <= $pin_x + 0.001} {
      set gap [expr {min($gap, $pin_x - $ox1)}]
    }
    if {$orient eq "MY" && $ox0 >= $pin_x - 0.001} {
      set gap [expr {min($gap, $ox0 - $pin_x)}]
    }
  }
  verdict channel/$name [expr {$gap >= $min_channel_um - 0.001}] "[format %.2f $gap] um before the pin edge"
}

# keep-outs around the macros
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach item $boxes {
    lassign $item name mx0 my0 mx1 my1
    if {$x1 > $mx0 - $macro_halo_um + 0.001 && $x0 < $mx1 + $macro_halo_um - 0.001 && $y1 > $my0 - $macro_halo_um + 0.001 && $y0 < $my1 + $macro_halo_um - 0.001} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within $macro_halo_um um of $name"
      }
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside the macro halos of $macro_halo_um um"

# pin sides
set middle [expr {$die_y1 / 2}]
set north_end [expr {0.75 * $die_y1}]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set side [expr {[um [$box xMin]] < 0.001 ? "west" : ([um [$box xMax]] > $die_x1 - 0.001 ? "east" : "north or south")}]
  if {[regexp {^(cfg_|scan_)} $name]} {
    set ok [expr {$side eq "west" && $y >= $north_end}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$side eq "west" && abs($y - $middle) <= 0.1 * $die_y1}]
  } elseif {[regexp {^(s_axis_|tick_1ms)} $name]} {
    set ok [expr {$side eq "west"}]
  } elseif {[regexp {^m_axis_} $name]} {
    set ok [expr {$side eq "east"}]
  } else {
    set ok 0
  }
  incr checked
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "  $name is on the $side edge at y [format %.2f $y] um"
    }
  }
}
verdict pin_sides [expr {$checked == 857 && $misplaced == 0}] "$misplaced of $checked signal pins off their edge"

# scan chains
set registers 0
foreach inst $cells {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    verdict scan_swap 0 "[$inst getName] is not a scan register"
  }
  if {[is_register $inst]} {
    incr registers
  }
}
# the one input of a cell that scan_en does not drive, as in the gates on the scan outputs
proc chain_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [data_source [$iterm getNet]] ne {port scan_en}} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# next register on a chain and the ports reached, through repair buffers, inverters and scan output gates
proc scan_successor {net} {
  set pending [list $net]
  set next NULL
  set ports {}
  for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
    set current $pending
    set pending {}
    foreach net $current {
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {![is_register $inst] && [chain_input $inst] ne "NULL" && ![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  return [list $next $ports]
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    verdict chain/$chain 0 "scan ports missing or open"
    continue
  }
  set want [expr {$chain == $scan_cfg_chain ? "cfg_clk" : "clk"}]
  set net [$input getNet]
  set length 0
  set foreign 0
  set last NULL
  set ends 0
  while {$length <= $registers} {
    lassign [scan_successor $net] next ports
    if {$next eq "NULL"} {
      set ends [expr {"scan_out\[$chain\]" in $ports}]
      break
    }
    incr length
    if {[clock_source [$next findITerm CLK]] ne $want} {
      incr foreign
    }
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set ends_on_sync 0
  if {$last ne "NULL"} {
    set source [data_source [[$last findITerm D] getNet]]
    if {[llength $source]} {
      lassign $source kind object
      if {$kind eq "port" && $object in {rst_n cfg_rst_n}} {
        set ends_on_sync 1
      }
      if {$kind eq "inst" && [clock_source [$object findITerm CLK]] ne $want} {
        set ends_on_sync 1
      }
    }
  }
  incr chained $length
  verdict chain/$chain [expr {$length > 0 && $foreign == 0 && $ends && !$ends_on_sync}] "$length registers on $want, $foreign from another clock, reaches scan_out: $ends, ends on a synchronizer: $ends_on_sync"
}
verdict chain_cover [expr {$chained == $registers && $registers > 0}] "$chained of $registers scan registers on the $scan_chains chains"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
