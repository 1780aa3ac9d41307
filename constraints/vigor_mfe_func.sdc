# ============================================================================
# vigor_mfe_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the root muxes pass the functional clocks and scan is off
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 11.625 [get_ports core_clk]
create_clock -name net_clk  -period 8.000  [get_ports net_clk]
create_clock -name ref_clk  -period 61.035 [get_ports ref_clk]

set_clock_uncertainty -setup 0.349 [get_clocks core_clk]
set_clock_uncertainty -setup 0.240 [get_clocks net_clk]
set_clock_uncertainty -setup 1.831 [get_clocks ref_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk net_clk ref_clk}]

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
# EDI input and return stream, net_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set net_edge    [at_mean_arrival net_clk]
set net_inputs  [get_ports {edi_tdata[*] edi_tvalid edi_tlast edi_tuser ret_tready}]
set net_outputs [get_ports {edi_tready ret_tdata[*] ret_tvalid ret_tlast}]
set_input_delay  {*}$net_edge -max 3.6 $net_inputs
set_input_delay  {*}$net_edge -min 0.0 $net_inputs
set_output_delay {*}$net_edge -max 3.6 $net_outputs
set_output_delay {*}$net_edge -min 0.0 $net_outputs

# ----------------------------------------------------------------------------
# CIF port, core_clk
# ----------------------------------------------------------------------------
set core_edge    [at_mean_arrival core_clk]
set cif_inputs   [get_ports cif_ready]
set cif_outputs  [get_ports {cif_data[*] cif_valid cif_first cif_last cif_fic cif_phase[*]}]
set_input_delay  {*}$core_edge -max 4.65 $cif_inputs
set_input_delay  {*}$core_edge -min 0.0  $cif_inputs
set_output_delay {*}$core_edge -max 4.65 $cif_outputs
set_output_delay {*}$core_edge -min 0.0  $cif_outputs

# ----------------------------------------------------------------------------
# 1PPS, ref_clk
# ----------------------------------------------------------------------------
# The receiver's budget counts from the ref_clk pin, not from the tree
set_input_delay -clock ref_clk -max 30.0 [get_ports pps]
set_input_delay -clock ref_clk -min 0.0  [get_ports pps]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each raw reset is asynchronous and only feeds its reset synchronizer,
# whose assertion must settle within one cycle of its own clock
set_max_delay 11.625 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 8.000  -ignore_clock_latency -from [get_ports net_rst_n]
set_max_delay 61.035 -ignore_clock_latency -from [get_ports ref_rst_n]
# Asynchronous reset inputs have no edge relation to the functional clocks
# to hold against. The release is named by clock, so that the flow can still
# repair removal against scan_clk, where the tester drives the resets.
set_false_path -hold -from [get_ports {core_rst_n net_rst_n ref_rst_n}] -to [get_clocks {core_clk net_clk ref_clk}]

# ----------------------------------------------------------------------------
# Crossings between net_clk and core_clk
# ----------------------------------------------------------------------------
# Gray pointers, FIFO words and reset handshakes between the asynchronous
# net and core clocks are bounded to one net_clk period, latency aside
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks net_clk] -to [get_clocks core_clk]
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks net_clk]
# The clocks are asynchronous, so a hold check across them means nothing
set_false_path -hold -from [get_clocks net_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks net_clk]

# ----------------------------------------------------------------------------
# Crossings between ref_clk and core_clk
# ----------------------------------------------------------------------------
# The local time snapshot and its request and acknowledge handshake are
# bounded to one core_clk period, latency aside
set_max_delay 11.625 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_max_delay 11.625 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
# The clocks are asynchronous, so a hold check across them means nothing
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Each chain's ports keep the budget of its own tree in this mode too, so
# that their paths are constrained, and within one clock, before they are
# cut below. Chains 0 to 5 run on core_clk, 6 on net_clk and 7 on ref_clk.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set net_scan  [get_ports {scan_in[6]}]
set ref_scan  [get_ports {scan_in[7]}]
set_input_delay  {*}$core_edge -max 4.65 $core_scan
set_input_delay  {*}$core_edge -min 0.0  $core_scan
set_input_delay  {*}$net_edge  -max 3.6  $net_scan
set_input_delay  {*}$net_edge  -min 0.0  $net_scan
set_input_delay  -clock ref_clk -max 30.0 $ref_scan
set_input_delay  -clock ref_clk -min 0.0  $ref_scan

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set net_scan_out  [get_ports {scan_out[6]}]
set ref_scan_out  [get_ports {scan_out[7]}]
set_output_delay {*}$core_edge -max 4.65 $core_scan_out
set_output_delay {*}$core_edge -min 0.0  $core_scan_out
set_output_delay {*}$net_edge  -max 3.6  $net_scan_out
set_output_delay {*}$net_edge  -min 0.0  $net_scan_out
set_output_delay -clock ref_clk -max 30.0 $ref_scan_out
set_output_delay -clock ref_clk -min 0.0  $ref_scan_out

# Scan data is shifted in and out only while scan_en is high, which
# functional mode never does. The release names the functional clocks, so
# that the flow can still repair the shift paths against scan_clk.
set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks {core_clk net_clk ref_clk}]
set_false_path -from [get_clocks {core_clk net_clk ref_clk}] -to [get_ports {scan_out[*]}]
