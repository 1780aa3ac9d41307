# ============================================================================
# place.tcl : global placement, scan chains, repair, legal placement
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/scan_stitch.tcl
open_stage 4_pdn
set block [ord::get_db_block]

set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $layer_adjust
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Port buffers and scan chains
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
stitch_scan_chains $out/reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_slack $out/reports/5_place_slack.txt slow
foreach check {max min} {
  set file $out/reports/5_place_[expr {$check eq "max" ? "setup" : "hold"}].rpt
  set handle [open $file w]
  close $handle
  foreach clock [all_clocks] {
    report_checks -path_delay $check -corner slow -to $clock -sort_by_slack -group_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  }
  report_checks -path_delay $check -corner slow -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1 -format end >> $file
}

# Cells and utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set handle [open $out/reports/5_place_area.txt w]
puts $handle [format "%-22s %12d" "placed cells" $cells]
puts $handle [format "%-22s %12.1f um2" "cell area" $cell_area]
puts $handle [format "%-22s %12.1f um2" "macro area" $macro_area]
puts $handle [format "%-22s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

save_stage 5_place 4_pdn
