# simulation models of the standard cells, written into a build folder
# usage: source this file, then [cell_models FOLDER] returns the model files

set cell_models_root [file normalize [file join [file dirname [info script]] ..]]

proc cell_models {folder} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  uplevel #0 [list source [file join $::cell_models_root flow/dunleer_rrl/setup.tcl]]
  file mkdir $folder
  set files {}

  # logic and flops from the liberty functions
  foreach vt [concat $::vt_main $::vt_other] {
    set libs [::vt_libs TT $vt]
    foreach lib $libs {
      if {![file isfile $lib]} {
        error "liberty $lib is missing"
      }
    }
    set model [file join $folder cells_$vt.v]
    exec yosys -q -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $model" 2>@1
    lappend files $model
  }

  # the clock gate has a statetable, which read_liberty skips, and the physical cells have no function
  set extra [file join $folder cells_extra.v]
  set handle [open $extra w]
  foreach vt [concat $::vt_main $::vt_other] {
    foreach drive {x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC} {
      puts $handle "module ICG${drive}_ASAP7_75t_$vt (GCLK, ENA, SE, CLK);"
      puts $handle "  output GCLK;"
      puts $handle "  input ENA, SE, CLK;"
      puts $handle "  reg enable_low;"
      puts $handle "  always @(CLK or ENA or SE)"
      puts $handle "    if (!CLK) enable_low = ENA | SE;"
      puts $handle "  assign GCLK = CLK & enable_low;"
      puts $handle "endmodule"
    }
    foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      puts $handle "module ${cell}_ASAP7_75t_$vt;"
      puts $handle "endmodule"
    }
  }
  close $handle
  lappend files $extra
  return $files
}
