# ============================================================================
# views.tcl : abstract, timing model, netlist, parasitics and SDC
# ============================================================================

source flow/settings.tcl
set out  $::env(FLOW_OUT)
set dir  $out/views
set view $::env(VIEW)
set_thread_count $thread_count
file mkdir $dir

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
  read_lef $sram_dir/lef/$macro.lef
}

if {$view eq "layout"} {
  # --------------------------------------------------------------------------
  # Abstract, netlist, parasitics and constraints
  # --------------------------------------------------------------------------
  read_db $out/9_final.odb
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  write_verilog $dir/$design.v -remove_cells $fill_cells
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/$design.spef
  foreach mode {func shift} {
    file copy -force constraints/${design}_$mode.sdc $dir/${design}_$mode.sdc
  }
} else {
  # --------------------------------------------------------------------------
  # Timing model of one corner
  # --------------------------------------------------------------------------
  # With several corners loaded, the fast model takes the slow clock to
  # output, so each corner has a session of its own. The port driving cell
  # would be counted into every arc, so it is left out of the SDC read here.
  define_corners $view
  foreach lib [corner_libs $view] {
    read_liberty -corner $view $lib
  }
  read_db $out/9_final.odb
  read_spef $dir/$design.spef
  set source [open constraints/${design}_func.sdc]
  set text [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
  close $source
  set model_sdc $dir/${design}_model_$view.sdc
  set handle [open $model_sdc w]
  puts $handle $text
  close $handle
  set ::clock_tree_built 1
  read_sdc $model_sdc
  file delete $model_sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$view $dir/${design}_$view.lib
}
