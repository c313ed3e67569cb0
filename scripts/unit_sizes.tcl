# usage: yosys -c scripts/unit_sizes.tcl, with SETUP, DESIGN_JSON, FLOW_HOME and STAGE_DIR
# set as for the flow's synthesis; the table goes to STAGE_DIR/unit_sizes.rst
package require json
yosys -import

source $::env(SETUP)
source flow/lib/synth_common.tcl
set out $::env(STAGE_DIR)
file mkdir $out

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
if {$top ne $design_name} {
  error "design.json names top $top, the flow is set up for $design_name"
}

# table rows: label and the modules counted in it
set units {
  "ingress"                 {ingress}
  "label walker"            {label_walker}
  "hash unit"               {hash_unit}
  "descriptor queue"        {descriptor_queue}
  "query front, own logic"  {query_front}
  "lookup unit"             {lookup_unit}
  "register block"          {register_block}
  "reset and register port" {reset_control cfg_port}
  "response staging"        {response_staging}
  "answer precompute"       {answer_precompute}
  "header rewrite"          {header_rewrite}
  "responder, own logic"    {responder}
  "egress"                  {egress}
  "response path, own logic" {response_path}
}

# cell views, same as synthesis
read_cell_views

# area and flop flag of every Liberty cell, a flop being a cell with an ff group
set cell_area [dict create]
set flop_cells {}
foreach lib [dict get $corner_libs slow] {
  set handle [open $lib rb]
  set text [read $handle]
  close $handle
  if {[string match *.gz $lib]} {
    set text [zlib gunzip $text]
  }
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  set count [expr {[llength $starts] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set first [lindex $starts [expr {2 * $index}] 0]
    set name_range [lindex $starts [expr {2 * $index + 1}]]
    set name [string range $text {*}$name_range]
    if {$index + 1 < $count} {
      set last [lindex $starts [expr {2 * $index + 2}] 0]
    } else {
      set last end
    }
    set body [string range $text $first $last]
    if {![regexp {\n\s*area\s*:\s*([0-9.eE+-]+)} $body -> area]} {
      error "no area for cell $name in $lib"
    }
    dict set cell_area $name $area
    if {[regexp {\n\s*ff\s*\(} $body]} {
      lappend flop_cells $name
    }
  }
}

# sources, with the module hierarchy kept by the reader
read_sources $design $top --keep-hierarchy

# select -list only prints, so its result is read back from a file, which also holds
# the warning of a pattern that matches nothing
proc modules_named {base} {
  set listing $::out/select.txt
  tee -q -o $listing select -list "$base\$*"
  set handle [open $listing]
  set found {}
  foreach line [split [read $handle] \n] {
    if {[string match "$base\$*" $line] && [string first / $line] < 0} {
      lappend found $line
    }
  }
  close $handle
  return $found
}

# every unit keeps its own module, and everything below a unit is flattened into it
foreach {label bases} $units {
  foreach base $bases {
    set found [modules_named $base]
    if {[llength $found] == 0} {
      error "unit $label: no module $base in the design"
    }
    setattr -mod -set keep_hierarchy 1 "$base\$*"
  }
}

# from here the same passes as synthesis, except that constants and unused outputs are
# carried across unit ports (-hieropt) as flattening does
synthesize_generic $top -hieropt

map_cells $out

# buffers only where the top's ports are driven by a port or a constant, as in the flat
# netlist; a unit port that passes a signal straight through stays a wire
insbuf -buf {*}$min_buffer $top
check -assert -mapped

# statistics
tee -q -o $out/stat.rpt stat -top $top {*}$liberty_args
tee -q -o $out/stat.json stat -json -top $top {*}$liberty_args
# the Liberty reader's messages come ahead of the JSON text
set handle [open $out/stat.json]
set text [read $handle]
close $handle
set stat [json::json2dict [string range $text [string first "\{" $text] end]]

# module name to row, then cells, area and flops of each row without its submodules
set module_row [dict create]
foreach {label bases} $units {
  foreach base $bases {
    foreach module [modules_named $base] {
      dict set module_row $module $label
    }
  }
}
dict set module_row $top "top level glue"
set rows [concat [dict keys $units] [list "top level glue" "macros"]]
foreach row $rows {
  dict set sums $row [dict create cells 0 area 0.0 flops 0]
}
dict for {key entry} [dict get $stat modules] {
  set module [string trimleft $key \\]
  if {![dict exists $module_row $module]} {
    error "module $module is neither the top nor a unit"
  }
  set row [dict get $module_row $module]
  dict for {type count} [dict get $entry num_cells_by_type] {
    set type [string trimleft $type \\]
    if {[dict exists $module_row $type]} {
      continue
    }
    if {![dict exists $cell_area $type]} {
      error "cell $type in $module is not a Liberty cell"
    }
    set target $row
    if {$type in $macro_masters} {
      set target macros
    }
    dict with sums $target {
      incr cells $count
      set area [expr {$area + $count * [dict get $cell_area $type]}]
      if {$type in $flop_cells} {
        incr flops $count
      }
    }
  }
}

# the rows must add up to the tool's own totals
set total_cells 0
set total_area 0.0
set total_flops 0
set flop_area 0.0
foreach row $rows {
  incr total_cells [dict get $sums $row cells]
  set total_area [expr {$total_area + [dict get $sums $row area]}]
  incr total_flops [dict get $sums $row flops]
}
set design_stat [dict get $stat design]
dict for {type count} [dict get $design_stat num_cells_by_type] {
  if {$type in $flop_cells} {
    set flop_area [expr {$flop_area + $count * [dict get $cell_area $type]}]
  }
}
if {$total_cells != [dict get $design_stat num_cells]} {
  error "rows hold $total_cells cells, the design [dict get $design_stat num_cells]"
}
if {abs($total_area - [dict get $design_stat area]) > 0.01} {
  error "rows hold $total_area um2, the design [dict get $design_stat area] um2"
}
if {abs($flop_area - [dict get $design_stat sequential_area]) > 0.01} {
  error "flops take $flop_area um2, the design's sequential area is [dict get $design_stat sequential_area] um2"
}

# table
proc thousands {value} {
  set text $value
  while {[regsub {^([-+]?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}
set standard_cells [expr {$total_cells - [dict get $sums macros cells]}]
set standard_area [expr {$total_area - [dict get $sums macros area]}]
set rule [format "%-26s  %7s  %9s  %6s" [string repeat = 26] [string repeat = 7] [string repeat = 9] [string repeat = 6]]
set handle [open $out/unit_sizes.rst w]
puts $handle ".. generated by scripts/unit_sizes.tcl"
puts $handle ""
puts $handle $rule
puts $handle [format "%-26s  %7s  %9s  %6s" "Unit" "Cells" "Area um2" "Flops"]
puts $handle $rule
foreach row [lrange $rows 0 end-1] {
  dict with sums $row {
    puts $handle [format "%-26s  %7s  %9s  %6s" $row [thousands $cells] [thousands [format %.1f $area]] [thousands $flops]]
  }
}
puts $handle [format "%-26s  %7s  %9s  %6s" "standard cells" [thousands $standard_cells] [thousands [format %.1f $standard_area]] [thousands $total_flops]]
puts $handle [format "%-26s  %7s  %9s  %6s" "macros" [dict get $sums macros cells] [thousands [format %.1f [dict get $sums macros area]]] 0]
puts $handle [format "%-26s  %7s  %9s  %6s" "total" [thousands $total_cells] [thousands [format %.1f $total_area]] [thousands $total_flops]]
puts $handle $rule
close $handle
log [exec cat $out/unit_sizes.rst]
