# ============================================================================
# settings.tcl : Vigor-MFE flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design          vigor_mfe
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
# The flow platform's SRAM Liberty gives DOUT a maximum capacitance of
# 6.4e-14 pF, which stops repair. The kit's own views give 0.064 pF.
set sram_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells     {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist}
set corners         {slow fast}
set corner_suffix   [dict create \
                      slow {cells slow_1p08V_125C macros slow_1p08V_125C} \
                      fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}]
# Sign-off extracts with the flow's rules and scales capacitance by corner
set corner_cap_scale [dict create slow 1.12 fast 0.88]
set thread_count    [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

proc corner_libs {corner} {
  global platform_dir sram_dir macro_cells corner_suffix
  set cells  [dict get $corner_suffix $corner cells]
  set macros [dict get $corner_suffix $corner macros]
  set libs [list $platform_dir/lib/sg13g2_stdcell_$cells.lib]
  foreach macro $macro_cells {
    lappend libs $sram_dir/lib/${macro}_$macros.lib
  }
  return $libs
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps 11625
set synth_flop      sg13g2_dfrbp_1
set dont_use        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
                     sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1
                     sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlhq_1
                     sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
                     sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 sg13g2_buf_1}
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set tie_tile        40.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization     0.52
set utilization_tol 0.01
set aspect_ratio    1.5
set core_margin     35.0
# Frozen outline: 1,291,399 um2 of placed cells (run route2) and 3,969,328 um2
# of macros at 52%, 3:2, on whole sites and rows
set core_size       {3917.28 2581.74}
set die_size        {3987.36 2657.34}
set site            CoreSite
set site_width      0.48
set row_height      3.78
set halo            40.0

# Macro rows, west to east. A row entry is {unit pattern, orientation}.
# The north row faces south and the south row faces north, so every
# macro's pin edge looks into the central channel.
set macro_units     [dict create \
                      FS {*frag_store*         RM_IHPSG13_1P_1024x64_c2_bm_bist} \
                      RB {*release_buffer*     RM_IHPSG13_1P_2048x64_c2_bm_bist} \
                      TI {*time_interleaver*   RM_IHPSG13_1P_2048x64_c2_bm_bist}]
set north_row       {RB0 RB1 TI0 TI1}
set south_row       {RB2 TI2 TI3}
set north_orient    R0
set south_orient    MX
set pair_gap        80.0
# The rows east of TI1 and TI3 must be wider than one TopMetal1 strap pitch,
# or their rails can miss every strap
set east_gap        120.0
set store_west_gap  800.0
set store_pin_gap   230.0

# Pin edges, by port pattern. Spans are in die coordinates along the edge;
# "channel" is the height between the macro rows, "slot" the south gap
# between RB2 and TI2.
set pin_groups {
  west  channel {edi_tdata* edi_tvalid edi_tlast edi_tuser edi_tready
                 net_clk net_rst_n
                 ret_tdata* ret_tvalid ret_tlast ret_tready}
  east  channel {cif_ready cif_valid cif_first cif_last cif_fic cif_phase* cif_data*}
  south slot    {scan_in* scan_en test_mode scan_clk ref_rst_n ref_clk pps core_rst_n
                 scan_out*}
}
set core_clk_side   south
set core_clk_x      1993.68
set core_clk_tol    20.0
set pin_layer_h     Metal3
set pin_layer_v     Metal2
set signal_layers   {Metal2 Metal3 Metal4 Metal5}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_flop       sg13g2_sdfrbp_1
set scan_chains     8
set scan_roots      {core_clk net_clk ref_clk}
# The functional tree of each chain by index, as the functional SDC times
# the scan ports
set scan_trees      {core_clk core_clk core_clk core_clk core_clk core_clk net_clk ref_clk}
set sync_first      {*stage1*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_layers   {Metal1 Metal5 TopMetal1}
set rail_width      0.44
set strap_width     2.2
set strap_pitch     75.6
set strap_offset    13.6
set macro_strap_width  2.0
set macro_strap_pitch  48.4
set macro_strap_edge   15.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.55

# The net domain is fenced beside its west pins during global placement
# (core coordinates, um)
set net_fence       {0.0 1215.0 600.0 1914.0}
set net_fence_root  u_net_clock_mux.u_cell
set track_pitch_x   0.48
set track_pitch_y   0.42
set layer_adjust    0.3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds clock nets too, so no tree level may
# drive more than eight pins
set cts_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer   sg13g2_buf_16
set cts_cluster_size  8
set cts_cluster_span  60.0
set cts_buffer_step   600.0
set cts_max_fanout    8
set cts_arm_limit     400.0
set level_step        0.17
# A register farther than this from its clock driver gets a buffer beside
# it. At 250 um, release 1.1 left one pin 252 um out at 169 ps (typical).
# Release 1.2 and run route10 took 200 um and met the slew limit on every
# pin; they missed setup only on the TAG decoder's duplicate search, which
# now compares the slots a cycle ahead of the scan.
set clock_sink_reach  200.0
set clock_sink_group  100.0
set far_sink_cell     sg13g2_buf_8

# Trunk nets take a double-width, double-spacing rule on Metal4 and Metal5.
# The clock-wire model is that rule's: Metal5 across, Metal4 upright, with
# the platform's correlation of resistance to the kit's sheet values.
set clock_ndr         clock_2w2s
set clock_ndr_layers  {Metal4 Metal5}
set clock_ndr_width   0.40
set clock_ndr_space   0.42
set clock_trunk_layers {Metal4 Metal5}
set clock_wire_rc     {-h_resistance 3.42e-4 -h_capacitance 8.6e-5
                       -v_resistance 3.16e-4 -v_capacitance 1.66e-4}

# Root cells and the macro branch, which leaves the core_clk root mux
# ahead of the register levels
set clock_ports       {core_clk net_clk ref_clk scan_clk}
set clock_roots       {core_clk u_core_clock_mux.u_cell
                       net_clk  u_net_clock_mux.u_cell
                       ref_clk  u_ref_clock_mux.u_cell}
set gate_cell         sg13g2_slgcp_1
set gate_reach        40.0
set macro_clock_pin   A_CLK
set macro_branch_cell sg13g2_buf_16
set macro_branch_groups 5
set port_buffer_cell  sg13g2_buf_8
set root_mux_cell     sg13g2_mux2_2

# Delay that sets the macro lead and balances the trees in shift
set skew_schedule     signoff/skew_schedule.toml
set balance_cell      sg13g2_dlygate4sd1_1
set lead_cell         sg13g2_buf_8
set lead_margin       0.03
set macro_window      0.08
set balance_steps     10
set balance_window    0.15
set fine_window       0.05
set fine_cell         sg13g2_buf_2
set fine_step         0.09
set trim_limit        0.18

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
# Hold at the fast corner fell by up to 0.16 ns from global route to the
# extracted layout in run route5 (shift, -0.112 ns), so hold is repaired
# with 0.15 ns to spare
set hold_margin       0.15
set setup_margin      0.0
# Setup repair can be left out while the RTL is far from timing
set setup_repair      [expr {[info exists ::env(SETUP_REPAIR)] ? $::env(SETUP_REPAIR) : 1}]
# Three passes left -0.198 ns on the interleaver's table search in run
# route6, on a chain of sg13g2_buf_1 fanout buffers
set setup_passes      10
set setup_tns_percent 100
set repair_max_util   80
set repair_slew_margin 60
set repair_cap_margin  60
# Input ports are repaired for hold to a wider margin at global route, in
# cells of about port_hold_step ns at the fast corner and
# port_hold_setup_cost ns at the slow one
set port_hold_margin  0.40
set port_hold_cell    sg13g2_dlygate4sd3_1
set port_hold_step    0.20
set port_hold_setup_cost 0.8
set port_hold_setup_reserve 2.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjust      {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Detailed routing's threads. Every recorded run uses 8, so that it repeats
# exactly. ROUTE_THREADS lowers the count for a trial beside another run,
# which then does not repeat a recorded run.
set route_threads     [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set antenna_cell      sg13g2_antennanp
set antenna_iterations 5
set antenna_margin    30
set antenna_rounds    3
set groute_iterations 50
set drt_end_iteration 64

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
