..
   ==========================================================================
   place-02.rst : placement after the first RTL timing fixes
   ==========================================================================

=========================
Run place-02
=========================

The second run from synthesis to placement, at LANES 2, after the parser,
fragment store, release, TAG decoder, buffer, configuration and encoder
were pipelined, and the FIFO storage enable no longer waited for the reset
flag.

The slack report of the run::

   clock      check      wns_ns       tns_ns    failing
   core_clk   setup      -4.914    -1893.289        786
   core_clk   hold       -0.414       -7.334         54
   net_clk    setup       0.281        0.000          0
   ref_clk    setup       6.089        0.000          0

net_clk now meets setup. Every failing core_clk endpoint lies in the RS
decoder or its registered store port (acc_bmask -4.19 ns, acc_wdata
-2.43 ns, the locator array -5.40 ns). The decoder is being pipelined next.

.. table:: Before and after

   ============ =========== ===========
   Clock        place-01    place-02
   ============ =========== ===========
   core_clk     -12.235     -4.914
   net_clk      -11.324     +0.281
   ref_clk      +4.439      +6.089
   ============ =========== ===========

The run placed 71,113 cells with 1.307 mm2 of cell area at 54.85%
utilization, on the floorplan's 52.02%.
