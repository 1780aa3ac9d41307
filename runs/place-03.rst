..
   ==========================================================================
   place-03.rst : placement after the RS decoder was pipelined
   ==========================================================================

=========================
Run place-03
=========================

The third run from synthesis to placement, at LANES 2, on commit fd692db.
The RS decoder's 48-entry arrays had been read through serial AND-OR chains
of about 7 ns, built from loop-style reads. They are now indexed reads, each
array entry loads through a clock gate from one shared bus, and the
decoder's outputs come from flops.

The slack report of the run::

   clock      check      wns_ns       tns_ns    failing
   core_clk   setup       0.186        0.000          0
   core_clk   hold       -0.396      -15.427        114
   net_clk    setup      -0.195       -1.522          8
   ref_clk    setup       5.881        0.000          0

core_clk meets setup at placement. The eight net_clk endpoints that miss
start at the parser's FIFO reset register and end at u_edi_fifo storage
(-0.43 ns with the run's parasitic estimate, -0.20 ns in the report) and
inside the parser (-0.23 ns). Both lie within 5% of the 8 ns period, the
goal set for placement. Hold misses remain at macro inputs, for the clock
tree's macro branch to remove.

.. table:: Before and after

   ============ =========== =========== ===========
   Clock        place-01    place-02    place-03
   ============ =========== =========== ===========
   core_clk     -12.235     -4.914      +0.186
   net_clk      -11.324     +0.281      -0.195
   ref_clk      +4.439      +6.089      +5.881
   ============ =========== =========== ===========

The run placed 67,686 cells with 1.291 mm2 of cell area.
