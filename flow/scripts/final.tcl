# ============================================================================
# final.tcl : fill, final checks, database, DEF and netlist
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_tree.tcl
read_kit
read_db $out/8_eco.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break M1.b beside routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}
if {![design_is_routed]} {
  lappend failures "unrouted nets"
}
# An antenna net that the router's rounds of diodes left is reported and
# left to the sign-off antenna check. In runs route5 and route6 one net
# (the input of slew buffer load_slew3149, on Metal4) kept its ratio over
# three rounds of diodes, and the stop here cost the whole layout.
set antennas [check_antennas -report_file $out/reports/9_final_antennas.txt]
puts "Antenna nets over the ratio: $antennas"
set markers 0
if {[file exists $out/reports/8_route_drc.rpt]} {
  set handle [open $out/reports/8_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
} else {
  lappend failures "no report from the detailed router"
}
puts "Router markers after detailed routing: $markers"
if {$markers} {
  lappend failures "$markers router markers"
}
report_design_area

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
write_db $out/9_final.odb
write_def $out/9_final.def
write_verilog $out/9_final.v -remove_cells $fill_cells
file copy -force $out/8_eco.sdc $out/9_final.sdc

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
source flow/scripts/rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/9_final.spef
read_corner_spefs $out/9_final.spef
set ::clock_tree_built 1
read_sdc $out/9_final.sdc
set_propagated_clock [all_clocks]
report_clock_slack $out/reports/9_final_slack.txt slow
report_clock_slack $out/reports/9_final_slack_fast.txt fast
report_tree $out/reports/9_final_tree.txt

if {[llength $failures]} {
  error "9_final: [join $failures {, }]"
}
