# ports whose net reaches a cell other than a buffer, clocks and supplies aside
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      # hold repair may put a delay cell at an input port, which buffers it as well
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# a buffer beside each such port, for inputs under case analysis, which buffer_ports leaves out,
# and for buffers that repair removed
# the port keeps its net, whose cells move to a new one behind the buffer
proc buffer_unbuffered_ports {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach bterm [unbuffered_ports] {
    set name port_[regsub -all {[][]} [$bterm getName] _]
    # a later stage may buffer the same port again, after repair removed its buffer
    set suffix ""
    while {[$block findNet ${name}${suffix}_net] ne "NULL" || [$block findInst ${name}${suffix}_buffer] ne "NULL"} {
      set suffix [expr {$suffix eq "" ? 1 : $suffix + 1}]
    }
    set name $name$suffix
    set port_net [$bterm getNet]
    set inner_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$port_net getITerms] {
      $iterm connect $inner_net
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $port_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "port [$bterm getName] buffered"
  }
}
