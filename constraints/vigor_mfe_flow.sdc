# ============================================================================
# vigor_mfe_flow.sdc : flow additions read after the functional file
# ============================================================================

# ----------------------------------------------------------------------------
# Scan controls left free
# ----------------------------------------------------------------------------
# Implementation times both settings of the scan controls at once, so that
# repair also sees the shift paths and the scan_clk hold checks
unset_case_analysis [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# scan_clk and the functional clocks reach the same registers through the
# root muxes, one at a time, and never meet on a path
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk net_clk ref_clk}]

# ----------------------------------------------------------------------------
# Scan controls against scan_clk
# ----------------------------------------------------------------------------
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$scan_edge -min 0.0  [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Resets against scan_clk
# ----------------------------------------------------------------------------
# In shift the tester drives the resets on scan_clk, and the synchronizers'
# removal checks need hold repair that the functional file leaves out. Only
# the early edge is given, since the functional bounds on reset assertion
# already cover the late one.
set_input_delay {*}$scan_edge -min 0.0 [get_ports {core_rst_n net_rst_n ref_rst_n}]

# ----------------------------------------------------------------------------
# Scan data against scan_clk
# ----------------------------------------------------------------------------
# As in shift, so that hold repair also covers the scan inputs (scan_in[7]
# missed hold by 0.094 ns at its reset synchronizer in run route3's trial)
set_input_delay  {*}$scan_edge -max 10.0 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_edge -min 0.0  -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 10.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0  -add_delay [get_ports {scan_out[*]}]
