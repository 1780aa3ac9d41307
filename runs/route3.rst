..
   ==========================================================================
   route3.rst : routed layout with the ECO stage, failed on opens
   ==========================================================================

=========================
Run route3
=========================

The whole flow on the frozen outline with the tree fixes of run place-04,
repair margins of 40% on slew and capacitance at global route, and the new
ECO stage between detailed routing and fill (build folder flow_b, flow of
commit 551e0b2 with the ECO's buffer and hold changes on top).

At the tree stage core_clk's latest register was at 2.561 ns and scan_clk's
spread 0.511 ns. After detailed routing the flow's own extraction gave::

   PASS func/core_clk/insertion            2.625 ns, limit 2.700 (10025 registers, mean 2.381)
   FAIL func/net_clk/skew                  0.743 ns, limit 0.600 (1.275 to 2.018)
   PASS func/schedule/macros               1.151 to 1.304 ns against 1.231, worst -0.079, tolerance 0.150

The ECO stage found 16 slew, capacitance and fanout violators on the
extracted 8_route database and left none by the same extraction, with 65
cells placed and 131 nets rerouted. Its detailed route, however, ripped up
and rerouted far more than the touched nets (999 markers after the first
pass), and the sign-off command found the result open::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 198 of 73354 loaded nets have no or partial
         parasitics (unrouted or open?): u_frag_store.FS1.g_byte\[4\].u_gate.gclk,
         clknet_core_clk_root, clknet_ref_clk_root, ...
   OPEN  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_frag_store.FS1.u_macro/A_DIN[52] 0.6007 ns (at most 0.5952)
   FAIL  slack        38 of 43 items passed
         fail setup/func/slow_1p08V_125C: -0.3064 ns, u_edi_rx.read_slot[0] to u_edi_rx.queue_word[66]
         fail hold/shift/slow_1p08V_125C: -0.094419 ns, scan_in[7] to u_ref_reset_sync.stage1$_DFF_PN0_/SCD
         fail pending/removal/*: nothing fails under the pending row vigor_mfe:slack:removal/*: remove the row

The open nets are mostly clock trunks and leaves, whose extracted load fell
by up to 42 fF (clknet_4_10__leaf_clknet_core_clk_root: 49 fF before the
ECO, 7 fF after). The flow's tree report on the final database then showed
core_clk 0.27 ns earlier than before the ECO, which is the open trunks, not
a better tree. A second ECO round in a new session stopped on the same kind
of fault (DRT-0206, pins not visited on clock nets) in a trial on the
route2 database.

Removal in shift passes, so the reset inputs' constraint against scan_clk
works. The scan input of chain 7 missed hold because the functional file
cut every path from scan_in, which hid it from the flow's hold repair.

The fixes for run route4: the ECO stage leaves the chain to the final
database (make eco still builds it), the repair margins at global route go
to 60%, and the scan ports are timed against scan_clk in the flow SDC, with
the functional cut naming the functional clocks.
