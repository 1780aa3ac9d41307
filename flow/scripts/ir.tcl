# ============================================================================
# ir.tcl : static IR drop of the placed grid at the slow corner
# ============================================================================

source flow/scripts/load.tcl
open_stage 5_place
estimate_parasitics -placement

# The block is fed over its TopMetal1 straps, as the chip joins them. The
# activity is the timer's default, so the figure is an estimate until the
# workload's activity is read.
set_pdnsim_net_voltage -net VDD -voltage 1.08 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
report_power -corner slow > $out/reports/5_place_power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $out/reports/5_place_ir_$net.csv -error_file $out/reports/5_place_ir_$net.rpt
}
