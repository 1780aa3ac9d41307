..
   ==========================================================================
   place-04.rst : first trees on the frozen outline
   ==========================================================================

=========================
Run place-04
=========================

The first run on the frozen outline (die 3,987.36 x 2,657.34 um), with the
RTL of commit 3bab3cd. It went through the clock tree and was stopped,
since the tree report put core_clk's latest register at 2.703 ns and the
flow SDC gave the reset inputs a late edge against scan_clk that no repair
could meet (-5.65 ns of setup against the 8 ns bound on net_rst_n).

The tree report of the stage::

   clock      group        pins    min_ns   mean_ns    max_ns spread_ns
   core_clk   registers   10025     2.211     2.376     2.693     0.482
   core_clk   macros          9     1.276     1.298     1.318     0.042  lead 0.892
   net_clk    registers    1503     1.260     1.419     1.768     0.508
   scan_clk   core_clk    10025     2.249     2.414     2.731     0.482
   scan_clk   net_clk      1503     2.207     2.366     2.715     0.508

Only six registers of core_clk lay above 2.53 ns. They are fragment store
flops at the west end (x about 120 um), on a leaf buffer whose driver stood
880 um away at x = 1,010 um, while a buffer of the same level stood at x =
107 um. The net_clk tree has its first branch point 1,697 um from its root
on the west edge, and the late net_clk registers by the west edge hang on
arms of over 1 mm with a wire repair buffer in the path.

The macro groups pair macros across the channel. One shared group buffer
drove 0.24 pF over two arms of about 565 um and took 0.41 ns. A buffer at
each macro pin was tried and changed nothing: the macro root then drove both
long arms, and the latest macro stayed at 1.329 ns. It was taken out again.

The fixes, each tried at the tree stage on the same placement:

1. A leaf buffer farther than 400 um from its driver moves to the nearest
   buffer of the same level and chain with room (19 moves).
2. A leaf whose registers trail the tree's mean by over 0.18 ns moves to a
   buffer of its chain whose arrival is earlier by about that excess, within
   400 um, or else one level up. A move that leaves its registers more than
   0.18 ns under the mean is taken back. Without the window on the earlier
   buffer, one trial sent net_clk's earliest register to 0.81 ns.
3. In shift the net_clk and ref_clk branches are balanced in delay-cell
   steps and then in buffer steps, never past core_clk's latest register.
4. The macro offset is -1.15 ns (it was -1.25), so core_clk's registers need
   no more delay than the lead calls for.

.. table:: Tree stage, before and after

   =============================== ========== ==========
   Figure (ns, slow, placement)    place-04   last trial
   =============================== ========== ==========
   core_clk latest register        2.693      2.571
   core_clk spread                 0.482      0.380
   net_clk latest register         1.768      1.795
   scan_clk latest register        2.731      2.613
   scan_clk spread                 0.524      0.609
   =============================== ========== ==========

In the last trial the buffer step was not taken (0.098 ns to go against an
assumed step of 0.11 ns), so the shift spread was 9 ps over the limit. The
buffer step was then set to sg13g2_buf_2 at 0.09 ns for run route3.

The floorplan check on this placement gave 52.04% utilization. Pointed at
the placement of run route2, it fails as it should::

   FAIL placed/utilization           54.86 % of 9588659 um2
   FAIL outline/frozen               die 3884.64 x 2589.30 um, core 3814.56 x 2513.70 um
   FAIL pin/core_clk                 south at 1891.68 on Metal2
   check_floorplan: 3 failed
