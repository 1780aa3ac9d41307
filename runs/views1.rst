..
   ==========================================================================
   views1.rst : hand-off views of layout route4 and their read-back
   ==========================================================================

=========================
Run views1
=========================

The hand-off views were written by ``make views`` from the final database,
DEF and GDS of run route4, in a build folder of their own that links those
files, with two threads. The views were then read back by ``make
check-views`` against the slack of a sign-off run on the same layout
(``signoff run --only slack``, which reproduced the slack items of run
full3 to the last digit).

Cause and fix
=============

Before this run the views target wrote one SPEF, extracted at nominal,
which served both corners, and the hand-off SDC was a copy of the
committed files. Those source the sign-off command's helper and set the
port budgets through ``at_mean_arrival``, so they could not be read
without that helper, and their budgets followed whatever layout was
loaded. Timing models existed for func only, and the abstract blocked
TopMetal1 over the whole die on top of the supply pins. No view was read
back.

Each view now has a session of its own. Each corner is extracted apart,
with capacitance at 1.12 times nominal at the slow corner and 0.88 at the
fast one, as the sign-off parasitics are. The resulting slow SPEF equals
the sign-off slow SPEF value for value (net ``*1``: 0.0182166 pF against
0.0162648 pF at a unit of 1.12 pF). The SDC generator reads the committed
SDC with one corner loaded and writes each reference as the register pin
that the helper chose. It chose the same pins as the sign-off run at every
corner::

   net_clk   func   slow      1.479    1.463 u_reply_fifo.read_gray[0]$_DFFE_PN0P_/CLK
   core_clk  func   slow      2.319    2.319 u_rs_decoder.erasure_list[367]$_DFF_PN0_/CLK
   net_clk   func   fast      0.698    0.677 u_config_fifo.storage[15][9]$_DFFE_PP_/CLK
   core_clk  func   fast      1.044    1.044 u_encoder.head_first[4]$_DFF_P_/CLK
   scan_clk  shift  slow      2.354    2.354 slot_ticks[75]$_DFF_PN0_/CLK
   scan_clk  shift  fast      1.067    1.067 u_rs_decoder.g_lambda[46].entry[0]$_DFF_PN0_/CLK

Since the pin differs by corner, the SDC is written once a mode and
corner. The abstract blocks Metal1 to Metal5 over the die except a notch of
one minimum spacing around each signal pin, and holds only the supply pins
on TopMetal1.

Read-back
=========

The layout check found every LEF pin shape in the GDS with its label, and
both SRAM layouts merged::

   PASS gds/pins                     192 LEF pin shapes, GDS pin shapes {'Metal2': 24, 'Metal3': 64, 'TopMetal1': 104}
   PASS gds/macro/RM_IHPSG13_1P_1024x64_c2_bm_bist 2 instances (netlist 2), 784.48 um wide, with shapes
   PASS gds/macro/RM_IHPSG13_1P_2048x64_c2_bm_bist 7 instances (netlist 7), 784.48 um wide, with shapes
   PASS netlist/cells                72716 instances in both, 0 fill cells
   PASS netlist/supply_pins          72716 of 72716 instances on VDD

The netlist, SPEF and SDC, read in a fresh session a mode and corner with
the kit's Liberty, gave the sign-off worst slack of each check to within
the five digits that sign-off prints. The next table gives the worst
setup and hold slack.

.. table:: Read-back against sign-off, run views1

   ===== ====== ============ ============ ============ ============
   Mode  Corner Setup (ns)   Sign-off     Hold (ns)    Sign-off
   ===== ====== ============ ============ ============ ============
   func  slow   -0.2500      -0.2500      0.1516       0.1516
   func  fast   3.1242       3.1242       -0.0263      -0.0263
   shift slow   25.1272      25.127       0.0609       0.0609
   shift fast   27.4255      27.425       -0.0673      -0.0673
   ===== ====== ============ ============ ============ ============

Output setup, output hold, recovery and removal agreed as well, 24 items
in all. The four models hold all 88 ports with their directions, the same
arcs at both corners (94 in func, 109 in shift), and every clock-to-output
and clock tree arc of the fast model is faster than the slow one's.

On a copy of the views with the pin edi_tdata[2] moved up by 0.42 um in
the LEF and ``set_propagated_clock`` taken out of the func slow SDC, the
check failed as it should::

   FAIL gds/pins                     ... first miss edi_tdata[2] Metal3 (0,1275440;720,1275640): no pin shape
   FAIL slack/setup/func/slow                -0.1942 ns against sign-off -0.2500 (u_edi_rx.queue_word[66]$_DFFE_PN0P_/D)
   FAIL slack/hold/func/slow                 -0.3917 ns against sign-off 0.1516 (u_frag_store.FS1.u_macro/A_BM[62])
   view_compare: 6 failed

``make views`` took about 3.5 minutes and ``make check-views`` 84 s.

Not checked
===========

The values of the timing models were not compared with the netlist's own
timing, only their ports, arcs and the order of the corners. Pulse width
was not read back. The abstract was not used by a router at a chip level,
and the power-aware netlist was not run through LVS. The GDS was the one
of run route4, not streamed again here.
