set block [ord::get_db_block]
set db [ord::get_db]

proc macro_by_role {pattern master} {
  set found {}
  foreach inst [find_macros] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${pattern}\[./\]u_ram$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  set grid 0.001
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# macro sizes
set ram [$db findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]
set regfile [$db findMaster fakeregfile_128x64]
set regfile_width [ord::dbu_to_microns [$regfile getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile getHeight]]

# macro row on the south core edge
set pair_width [expr {2 * $ram_width + $min_channel_um}]
set stack_width [expr {2 * $regfile_width + $min_channel_um}]
set row_start [expr {$core_x0 + $west_zone_um}]
set row_end [expr {$row_start + 5 * $pair_width + $stack_width}]
set east_zone_min_um 20.0
if {$row_end + $east_zone_min_um > $core_x1} {
  error "core is [format %.2f [expr {$core_x1 - $core_x0}]] um long, the macro row needs [format %.2f [expr {$row_end + $east_zone_min_um - $core_x0}]] um"
}
if {2 * $regfile_height > $core_y1 - $core_y0 || $ram_height > $core_y1 - $core_y0} {
  error "core is too low for the macro row"
}

# bucket banks and policy ways, four facing pairs and one, back to back
set pairs {{u_bank0 u_bank1} {u_bank2 u_bank3} {u_bank4 u_bank5} {u_bank6 u_bank7} {u_policy0 u_policy1}}
set x $row_start
foreach pair $pairs {
  lassign $pair left right
  place_at [macro_by_role $left fakeram_256x64] $x $core_y0 MY
  place_at [macro_by_role $right fakeram_256x64] [expr {$x + $ram_width + $min_channel_um}] $core_y0 R0
  set x [expr {$x + $pair_width}]
}

# query buffer, two by two about one channel
set stack_x $x
place_at [macro_by_role u_qbuf1 fakeregfile_128x64] $stack_x $core_y0 MY
place_at [macro_by_role u_qbuf0 fakeregfile_128x64] $stack_x [expr {$core_y0 + $regfile_height}] MY
set stack_right [expr {$stack_x + $regfile_width + $min_channel_um}]
place_at [macro_by_role u_qbuf3 fakeregfile_128x64] $stack_right $core_y0 R0
place_at [macro_by_role u_qbuf2 fakeregfile_128x64] $stack_right [expr {$core_y0 + $regfile_height}] R0

# hard blockages over the macro halos, since global placement does not see the cut rows
foreach inst [find_macros] {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo_um]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {max([$box yMin] - $halo, [ord::microns_to_dbu $core_y0])}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# soft blockages in the pin channels keep logic out and leave room for buffers
set x $row_start
foreach pair $pairs {
  set channel_x0 [expr {$x + $ram_width + $macro_halo_um}]
  set channel_x1 [expr {$x + $ram_width + $min_channel_um - $macro_halo_um}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_x0] [ord::microns_to_dbu $core_y0] [ord::microns_to_dbu $channel_x1] [ord::microns_to_dbu [expr {$core_y0 + $ram_height}]]]
  $blockage setSoft
  set x [expr {$x + $pair_width}]
}
set channel_x0 [expr {$stack_x + $regfile_width + $macro_halo_um}]
set channel_x1 [expr {$stack_right - $macro_halo_um}]
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_x0] [ord::microns_to_dbu $core_y0] [ord::microns_to_dbu $channel_x1] [ord::microns_to_dbu [expr {$core_y0 + 2 * $regfile_height}]]]
$blockage setSoft

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set die_height [expr {$core_y1 + $core_margin_um}]
set middle [expr {$die_height / 2}]
set control_band 20.0
set control_bottom [expr {$die_height - $control_band}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region "left:[expr {$middle - 1.5}]-[expr {$middle + 1.5}]"
set_io_pin_constraint -pin_names [port_names {cfg_* scan_*}] -region "left:$control_bottom-[expr {$die_height - 1.0}]"
set_io_pin_constraint -pin_names [port_names {s_axis_* tick_1ms}] -region "left:1.0-[expr {$control_bottom - 1.0}]"
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region "right:1.0-[expr {$die_height - 1.0}]"
place_pins -hor_layers "$pin_layer_h M6" -ver_layers $pin_layer_v -exclude top:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks
