..
   ==========================================================================
   route10.rst : far-register reach and a setup margin, a trial
   ==========================================================================

=========================
Run route10
=========================

A trial to the final stage, run after releases 1.1 and 1.2 on the flow of
commit f717dc6 with two uncommitted settings: the far-register reach at
200 um (as in release 1.2) and a setup repair margin of 0.1 ns at the tree
stage and at global route (0 in the releases). It asked whether a margin
keeps the TAG decoder's duplicate path, which missed by 0.037 ns in
release 1.2, on the right side once the last slow clock pin is fixed.

Result
======

.. table:: Flow figures, slow corner for setup and fast for hold, with the sign-off capacitance factors

   ============================== ============== ============== ==============
   Figure                         release-1.1    release-1.2    route10
   ============================== ============== ============== ==============
   Far-register reach (um)        250            200            200
   Setup margin in repair (ns)    0              0              0.1
   Setup at global route (ns)     -0.009         +0.008         +0.050
   Setup, final (ns)              +0.345         -0.037         -0.281
   Hold, fast, final (ns)         +0.040         +0.006         +0.002
   Clock pins over 120 ps, typ.   1 (168.6 ps)   0              0
   core_clk latest / spread (ns)  2.771 / 0.753  2.768 / 0.753  2.770 / 0.750
   ============================== ============== ============== ==============

The final figures are the flow's own, from its extraction with the
sign-off factors; in releases 1.1 and 1.2 the sign-off command gave the
same setup and hold figures. On route10, ``signoff run --only
slack,clocks`` (its own --out) gave -0.281 ns on the same path
(u_tag_decoder.scan_slot[1] to duplicate, one endpoint) and passed every
clock item; its clocks check failed only on the pending slew row, which
this layout does not need. The slow-pin count is the own reading of the
final layout at the typical corner.

The margin raised setup at global route by about 0.05 ns, but the routed
layout lost 0.33 ns against the global-route estimate, where release 1.1
gained 0.35 ns. The far-register reach fixes the slew on every pin in both
runs that used it. The setup path's spread from layout to layout (+0.345,
-0.037, -0.281 ns) is larger than any margin that repair at global route
can hold, so the fix belongs in the path itself: 10.9 ns of logic through
one-strength gates on long wires from scan_slot to the duplicate flag,
which a pipeline stage in the TAG decoder, or repair on the routed
database, would address. Neither setting was committed.
