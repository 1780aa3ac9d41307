# ============================================================================
# vigor_mfe_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: the three root muxes pass scan_clk to every register
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Every port against scan_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set scan_edge     [at_mean_arrival scan_clk]
set tester_inputs [get_ports {core_rst_n net_rst_n ref_rst_n
                              edi_tdata[*] edi_tvalid edi_tlast edi_tuser ret_tready
                              cif_ready pps scan_en test_mode scan_in[*]}]
set_input_delay  {*}$scan_edge -max 10.0 $tester_inputs
set_input_delay  {*}$scan_edge -min 0.0  $tester_inputs
set_output_delay {*}$scan_edge -max 10.0 [all_outputs]
set_output_delay {*}$scan_edge -min 0.0  [all_outputs]
