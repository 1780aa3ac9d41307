..
   ==========================================================================
   place-01.rst : first placement of the whole design
   ==========================================================================

=========================
Run place-01
=========================

The first run from synthesis to placement of the whole RTL, at LANES 4, on
the floorplan of the plan. It set LANES and started the RTL timing work.

Size
====

Synthesis at three lane settings gave the counts below. Every setting is
about twice the 32,000-cell estimate, and a lane costs about 400 cells, so
LANES 2 comes nearest to the estimate and was chosen. The decoder still
meets its budget at two lanes (7,912 cycles a 48-erasure codeword against
12,000, from the decoder's unit bench).

.. table:: Cells at first synthesis

   ====== ======== ========================== ======== ============
   LANES  Cells    Logic (no buffers, ties)   Flops    Area (mm2)
   ====== ======== ========================== ======== ============
   2      61,743   55,902                     11,368   1.024
   4      62,505   56,664                     11,431   1.035
   8      64,167   58,326                     11,558   1.060
   ====== ======== ========================== ======== ============

About 5,800 of the cells are tie cells, one on the reset pin of each flop
that has no reset, since every flop of the kit has one.

Floorplan
=========

The die is 3,887.0 x 2,593.1 um and the core 3,817.0 x 2,517.5 um at 51.97%
utilization from the synthesized cell area. After scan flops and repair the
placed utilization is 54.8%.

Timing
======

The placed slack, from the run's slack report::

   clock      check      wns_ns       tns_ns    failing
   core_clk   setup     -12.235    -7560.247       1812
   core_clk   hold       -0.386       -6.015         53
   net_clk    setup     -11.324    -4672.266       1206
   ref_clk    setup       4.439        0.000          0

The worst path of each unit was read from the placed database. The RTL has
long paths in five units, which were handed back for pipelining.

.. table:: Worst path by unit

   ====================== =========== =====================================================
   Unit                   Slack (ns)  Path
   ====================== =========== =====================================================
   vigor_frag_store       -13.10      store_state to store_last_len, 44 stages
   vigor_edi_rx           -11.79      edi_tdata port to data_wr_word, header and lane logic
   vigor_release          -6.77       probe_slot to free_slot, 8:1 stamp muxes and compare
   vigor_rs_decoder       -6.32       state decode to the locator array enables
   vigor_release_buffer   -2.90       decoder output through the TAG decoder to write data
   vigor_config           -2.76       reset synchronizer to the 32-bit counters
   vigor_encoder          -1.30       state to scan_index
   ====================== =========== =====================================================

The hold misses (53 endpoints, worst -0.386 ns) are at macro data and mask
pins, which the early macro clock branch of the skew schedule is for.
