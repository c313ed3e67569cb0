# usage: ODB=placed.odb OUT=pins.rst openroad -no_init -exit scripts/pin_table.tcl
set name pin_table
source [file join [file dirname [info script]] check_common.tcl]

foreach variable {ODB OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set odb $::env(ODB)
set out $::env(OUT)
if {![file isfile $odb]} {
  fail "ODB $odb is missing"
}
set block [read_block $odb]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  fail "$odb has no die area"
}

proc trimmed {dbu} {
  return [string trimright [string trimright [format %.3f [um $dbu]] 0] .]
}

proc count_of {counts key} {
  if {[dict exists $counts $key]} {
    return [dict get $counts $key]
  }
  return 0
}

proc simple_table {headers rows} {
  set widths [lmap header $headers {expr {max(5, [string length $header])}}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines {}
  foreach row [linsert $rows 0 $headers] {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  return [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n]
}

# signal pins
set pin_count [dict create]
set directions [dict create]
set port_edges [dict create]
set port_layers [dict create]
set lower [dict create]
set upper [dict create]
set edge_count [dict create]
set layer_levels [dict create]
set pin_sizes [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {![llength $boxes]} {
    lappend unplaced $pin
    continue
  }

  if {![regexp {^(.+)\[[0-9]+\]$} $pin -> port]} {
    set port $pin
  }
  dict incr pin_count $port
  dict lappend directions $port [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]

  set layers {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    set layer_name [$layer getName]
    dict set layer_levels $layer_name [$layer getRoutingLevel]
    dict set pin_sizes $layer_name "[trimmed [$box getDX]] x [trimmed [$box getDY]]" 1
    if {$layer_name ni $layers} {
      lappend layers $layer_name
    }
  }
  dict lappend port_layers $port {*}$layers

  # a pin belongs to the die edge that its shapes come closest to
  set bbox [$bterm getBBox]
  dict lappend lower $port [$bbox yMin]
  dict lappend upper $port [$bbox yMax]
  set distances [list west [expr {[$bbox xMin] - [$die xMin]}] east [expr {[$die xMax] - [$bbox xMax]}] \
    south [expr {[$bbox yMin] - [$die yMin]}] north [expr {[$die yMax] - [$bbox yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  dict lappend port_edges $port $edge
  dict incr edge_count $edge,total
  foreach layer_name $layers {
    dict incr edge_count $edge,$layer_name
  }
}

if {[llength $unplaced]} {
  set unplaced [lsort -dictionary $unplaced]
  fail "[llength $unplaced] signal pins have no placed pin, among them [join [lrange $unplaced 0 4] {, }]"
}
if {![dict size $pin_count]} {
  fail "$odb holds no signal pin"
}
set pin_layers [lmap pair [lsort -integer -index 0 [lmap {layer_name level} $layer_levels {list $level $layer_name}]] {
  lindex $pair 1
}]

# port table
set known_order {
  clk rst_n
  s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready tick_1ms
  cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata
  scan_en scan_in scan_out
  m_axis_tdata m_axis_tkeep m_axis_tlast m_axis_tuser m_axis_tvalid m_axis_tready
}
set order {}
foreach port [concat $known_order [lsort -dictionary [dict keys $pin_count]]] {
  if {[dict exists $pin_count $port] && $port ni $order} {
    lappend order $port
  }
}

set port_rows {}
foreach port $order {
  set count [dict get $pin_count $port]
  set layer_text {}
  foreach layer_name $pin_layers {
    set used [llength [lsearch -all -exact [dict get $port_layers $port] $layer_name]]
    if {$used == $count} {
      lappend layer_text $layer_name
    } elseif {$used > 0} {
      lappend layer_text "$layer_name $used"
    }
  }

  # a bus spans from its lowest shape's lower edge to its highest shape's upper edge
  set y0 [tcl::mathfunc::min {*}[dict get $lower $port]]
  set y1 [tcl::mathfunc::max {*}[dict get $upper $port]]
  if {$count == 1} {
    set y_text [format %.2f [um $y0]]
  } else {
    set y_text "[format %.2f [um $y0]] to [format %.2f [um $y1]]"
  }
  lappend port_rows [list "``$port``" $count \
    [join [lsort -unique [dict get $directions $port]] ", "] \
    [join [lsort -unique [dict get $port_edges $port]] ", "] \
    [join $layer_text ", "] $y_text]
}

# edge table
set edge_rows {}
foreach {label edges} {west west east east "north, south" {north south}} {
  set row [list $label]
  foreach column [concat $pin_layers total] {
    set sum 0
    foreach edge $edges {
      incr sum [count_of $edge_count $edge,$column]
    }
    lappend row $sum
  }
  lappend edge_rows $row
}

# supply straps
set supply_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [list [$net getSigType] [$net getName] $net]
  }
}
set supply_nets [lsort -index 1 [lsort -index 0 -decreasing $supply_nets]]
set strap_rows {}
set strap_widths {}
foreach layer_name {M8 M9} {
  foreach supply $supply_nets {
    lassign $supply type net_name net
    set straps [dict create]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
        set horizontal [expr {[$wire getDX] > [$wire getDY]}]
        dict set straps $horizontal [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] 1
        dict set strap_widths [trimmed [expr {min([$wire getDX], [$wire getDY])}]] 1
      }
    }

    foreach horizontal [lsort -decreasing [dict keys $straps]] {
      set boxes [dict keys [dict get $straps $horizontal]]
      if {$horizontal} {
        lassign {0 2 x y 1} start end extent_axis position_axis edge_index
      } else {
        lassign {1 3 y x 0} start end extent_axis position_axis edge_index
      }
      set extent_start [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box $start}]]
      set extent_end [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box $end}]]
      set positions [lsort -integer -unique [lmap box $boxes {lindex $box $edge_index}]]
      set steps [lsort -unique [lmap previous [lrange $positions 0 end-1] next [lrange $positions 1 end] {
        expr {$next - $previous}
      }]]
      if {[llength $positions] > 8 && [llength $steps] == 1} {
        set position_text "$position_axis = [trimmed [lindex $positions 0]] um + [trimmed $steps] um x k, k = 0 to [expr {[llength $positions] - 1}]"
      } else {
        set position_text "$position_axis = [join [lmap position $positions {trimmed $position}] {, }] um"
      }
      lappend strap_rows [list $net_name $layer_name [llength $boxes] \
        "$extent_axis from [trimmed $extent_start] to [trimmed $extent_end] um" $position_text]
    }
  }
}
if {![llength $strap_rows]} {
  fail "$odb has no supply strap on M8 or M9"
}

# outline and pin sizes
set outline "The die runs from ([trimmed [$die xMin]], [trimmed [$die yMin]]) to ([trimmed [$die xMax]], [trimmed [$die yMax]]) um and the core from ([trimmed [$core xMin]], [trimmed [$core yMin]]) to ([trimmed [$core xMax]], [trimmed [$core yMax]]) um, so the die is [trimmed [$die dx]] x [trimmed [$die dy]] um and the core [trimmed [$core dx]] x [trimmed [$core dy]] um."
set sizes {}
foreach layer_name $pin_layers {
  set size [join [dict keys [dict get $pin_sizes $layer_name]] " or "]
  if {![llength $sizes]} {
    lappend sizes "An $layer_name pin is $size um"
  } else {
    lappend sizes "an $layer_name pin $size um"
  }
}
if {[llength $sizes] > 1} {
  set sizes [list [join [lrange $sizes 0 end-1] ", "] [lindex $sizes end]]
}

# write
set text [join [list \
  ".. generated by scripts/pin_table.tcl from $odb" \
  [simple_table {Port Pins Dir Edge Layers "y (um)"} $port_rows] \
  [simple_table [concat Edge $pin_layers Pins] $edge_rows] \
  [simple_table {Net Layer Count Extent "Position (lower or left edge)"} $strap_rows] \
  "Each strap is [join [dict keys $strap_widths] { or }] um wide." \
  "$outline [join $sizes { and }]." \
  ] \n\n]
if {[catch {open $out w} channel]} {
  fail "cannot write $out: $channel"
}
puts $channel $text
close $channel

set edge_totals [lmap edge {west east north south} {
  string cat "$edge " [count_of $edge_count $edge,total]
}]
set pins [tcl::mathop::+ 0 {*}[dict values $pin_count]]
puts "$name PASS: $pins signal pins in [dict size $pin_count] ports ([join $edge_totals {, }]), [llength $strap_rows] strap rows, written to $out"
