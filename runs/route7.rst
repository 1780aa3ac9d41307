..
   ==========================================================================
   route7.rst : slow-corner capacitance and the weakest buffer, a trial
   ==========================================================================

=========================
Run route7
=========================

A trial to global route on commit 309b4d1 with two uncommitted changes,
made while run release-1.0 was routed, to judge the fix for its setup miss.
It was not committed, so release 1.0 and the flow on main do not contain
it.

Cause
=====

In run route6 the sign-off command read -1.080 ns of setup on
u_tag_decoder.scan_slot to duplicate, where the flow's own timing of the
same routed layout read -0.219 ns. The sign-off extraction uses the same
OpenRCX rules as the flow but multiplies capacitance by 1.12 at the slow
corner, and the path runs through chains of sg13g2_buf_1 fanout buffers and
one-strength gates whose slews reach 1 ns, so 12% more load costs about
7% of a 12 ns path. The flow repaired it against its nominal capacitance
and stopped at -0.2 ns. The same buffers gave the one antenna net of route5
and route6 (the input of slew buffer load_slew3149).

Changes
=======

1. The flow's slow corner takes the sign-off factor: after the platform's
   setRC.tcl, every layer capacitance and the signal wire capacitance are
   set again for the slow corner, times 1.12 (a new flow/scripts/rc.tcl,
   sourced where setRC.tcl was).
2. sg13g2_buf_1 joins the cells that synthesis and repair may not use.

Result at global route
======================

.. table:: Global route, slow corner for setup and fast for hold

   ============================== ============== ============== ============== ===========
   Run                            Setup core_clk Hold fast      core_clk max   Cell area
                                  (ns)           (ns)           (ns)           (mm2)
   ============================== ============== ============== ============== ===========
   release-1.0 (nominal)          +0.003         +0.069         2.725          1.57
   route7 (slow capacitance 1.12) -0.038         +0.110         2.780          1.61
   ============================== ============== ============== ============== ===========

route7 times the slow corner as the sign-off command does and still comes
within 0.04 ns of setup at global route, against the release's -0.988 ns
in sign-off terms after routing. It costs 2.6% of cell area, and the tree,
now timed with the same capacitance, reads 0.055 ns later at its latest
register. It was not routed, and the sign-off command did not run on it.
