..
   ==========================================================================
   integration.rst : Vigor-MFE hard block at the chip level
   ==========================================================================

=================================
Vigor-MFE integration notes
=================================

1 Design
========

Vigor-MFE is delivered as one hard block, ``vigor_mfe``, of 3,987.36 x
2,657.34 um in IHP SG13G2. Its final netlist in run release13 holds 80,114
instances without fill, nine of them SRAM macros and 3,758 of them antenna
diodes. It uses Metal1 to Metal5 for signals and TopMetal1 for its supply
straps, and leaves TopMetal2 to the chip.

The figures in this document are from run release13, the final layout of
the RTL with the repairs of commits 110cea6 to 3901fb3 (release restart,
slot wait, TIME_SET hold, reset-assertion loads), which change no port.
Release13 was built by ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder at commit f3b787e, with every stage of the flow from
synthesis. The stages up to the clock tree were built once. The first
global route of the run, run diode1, was stopped in detailed routing and
redone with a wider diode reach. The first ECO stage, whose diodes took
six nets over the Liberty fanout limit of eight, was redone at commit
f3b787e. The run then went on through the final layout, the views, the
sign-off command, the strict antenna count and the project's own checks.
The generated tables were written from release13's build folder. A table
or figure that names another run says so.

``make views`` writes the views of the final layout into the folder
``views`` of the build folder. Each is written from the final database in
an OpenROAD session of its own, and none is kept in the repository. The
files are listed in the next table.

.. table:: Hand-off views

   ============================== ==============================================================
   File                           Content
   ============================== ==============================================================
   vigor_mfe.gds                  Final layout, with the standard cells and SRAM layouts merged
   vigor_mfe.lef                  Abstract with signal pins, TopMetal1 supply pins and obstructions
   vigor_mfe.v                    Final netlist without fill cells
   vigor_mfe_pg.v                 The same netlist with VDD and VSS connections, for chip LVS
   vigor_mfe_slow.spef            Parasitics at the slow corner (capacitance 1.12 x nominal)
   vigor_mfe_fast.spef            Parasitics at the fast corner (capacitance 0.88 x nominal)
   vigor_mfe_MODE_CORNER.sdc      Stand-alone constraints of func and shift, slow and fast
   vigor_mfe_MODE_CORNER.lib      Liberty timing models of func and shift, slow and fast
   ============================== ==============================================================

Both SPEF files come from the kit's OpenRCX rules of the flow platform,
each extracted in its own session, with resistance at nominal. This is the
corner treatment that the sign-off command applies. The slow corner is
1.08 V and 125 C, the fast corner 1.32 V and -40 C (the SRAM models at
-55 C).

The hand-off SDC reads without the flow. Where the committed constraints
count a port budget from the mean clock arrival at the registers, the
generated file names the register clock pin that the sign-off command
chooses at that corner, as ``-reference_pin``. The pin differs by corner,
so each mode has one file a corner. Every clock is propagated, and the
analysis type is on-chip variation with 5% derates on cells and nets.
Recovery and removal checks must be enabled in the chip's timer.

The abstract blocks Metal1 to Metal5 over the whole die, except a notch of
one minimum spacing around each signal pin, so that the chip's router
reaches the pins from outside the block. TopMetal1 holds only the supply
pins, and TopMetal2 is not named.

The timing models are written without port drive, port budgets, clock
uncertainty and derates. The chip must apply its own uncertainty and its
5% derates to the model's arcs. Each model holds the minimum and maximum
insertion delay of every clock (section 3).

``make check-views`` reads every view back. It fails when a LEF pin has no
equal pin shape and label in the GDS, when an SRAM layout is missing from
the GDS, when a netlist port or cell count differs, or when the worst
setup, hold, recovery or removal slack of the netlist, SPEF and SDC
differs by more than 2 ps from the sign-off slack of the same layout.

Every SRAM input carries an sg13g2_antennanp diode of its own on its net,
and every gate that an SRAM output drives carries one beside it. The
block's GDS, with the SRAM layouts, is checked by a strict antenna count
(``make check-antennas``), a copy of the kit's antenna deck that counts a
driver or a diode only from the metal that joins it. In run release13 the
count marked no SRAM net and one gate input of the logic, at a cumulative
ratio of 200.4 on Metal4 against the technology LEF's ratio of 200
(section 8).

2 Pins
======

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. The north edge has no pin. EDI, the return stream, net_clk and
net_rst_n are on the west edge within the channel height, the CIF port is
on the east edge, and core_clk enters the south edge at x = 1,992.48 um
beside the slot that holds the other south pins.

Every signal pin is listed in the next table with its position (the
centre of the pin along its edge, in die coordinates) and width along the
edge. The budget is the func mode input or output delay, maximum over
minimum, in ns. A reference "mean" counts it from the register clock pin
of section 3.3, and "port" from the clock's edge at its port. In the shift
mode every input except scan_clk has 10.0 ns over 0.0 ns and every output
10.0 ns over 0.0 ns against scan_clk, counted from its mean arrival.

.. begin generated pins table (flow/scripts/view_pins.tcl, run release13)

.. table:: Signal pins

   ============ ====== ===== ====== ========= ===== ======== ========== =========
   Port         Dir    Edge  Layer  Position  Width Clock    Budget     Reference
   ============ ====== ===== ====== ========= ===== ======== ========== =========
   cif_data[0]  output east  Metal3 y 1304.52 0.20  core_clk 4.65 / 0.0 mean
   cif_data[1]  output east  Metal3 y 1306.62 0.20  core_clk 4.65 / 0.0 mean
   cif_data[2]  output east  Metal3 y 1308.72 0.20  core_clk 4.65 / 0.0 mean
   cif_data[3]  output east  Metal3 y 1310.82 0.20  core_clk 4.65 / 0.0 mean
   cif_data[4]  output east  Metal3 y 1312.92 0.20  core_clk 4.65 / 0.0 mean
   cif_data[5]  output east  Metal3 y 1315.02 0.20  core_clk 4.65 / 0.0 mean
   cif_data[6]  output east  Metal3 y 1317.12 0.20  core_clk 4.65 / 0.0 mean
   cif_data[7]  output east  Metal3 y 1319.22 0.20  core_clk 4.65 / 0.0 mean
   cif_data[8]  output east  Metal3 y 1321.32 0.20  core_clk 4.65 / 0.0 mean
   cif_data[9]  output east  Metal3 y 1323.42 0.20  core_clk 4.65 / 0.0 mean
   cif_data[10] output east  Metal3 y 1325.52 0.20  core_clk 4.65 / 0.0 mean
   cif_data[11] output east  Metal3 y 1327.62 0.20  core_clk 4.65 / 0.0 mean
   cif_data[12] output east  Metal3 y 1329.72 0.20  core_clk 4.65 / 0.0 mean
   cif_data[13] output east  Metal3 y 1331.82 0.20  core_clk 4.65 / 0.0 mean
   cif_data[14] output east  Metal3 y 1333.92 0.20  core_clk 4.65 / 0.0 mean
   cif_data[15] output east  Metal3 y 1336.02 0.20  core_clk 4.65 / 0.0 mean
   cif_data[16] output east  Metal3 y 1338.12 0.20  core_clk 4.65 / 0.0 mean
   cif_data[17] output east  Metal3 y 1340.22 0.20  core_clk 4.65 / 0.0 mean
   cif_data[18] output east  Metal3 y 1342.32 0.20  core_clk 4.65 / 0.0 mean
   cif_data[19] output east  Metal3 y 1344.42 0.20  core_clk 4.65 / 0.0 mean
   cif_data[20] output east  Metal3 y 1346.52 0.20  core_clk 4.65 / 0.0 mean
   cif_data[21] output east  Metal3 y 1348.62 0.20  core_clk 4.65 / 0.0 mean
   cif_data[22] output east  Metal3 y 1350.72 0.20  core_clk 4.65 / 0.0 mean
   cif_data[23] output east  Metal3 y 1352.82 0.20  core_clk 4.65 / 0.0 mean
   cif_data[24] output east  Metal3 y 1354.92 0.20  core_clk 4.65 / 0.0 mean
   cif_data[25] output east  Metal3 y 1357.02 0.20  core_clk 4.65 / 0.0 mean
   cif_data[26] output east  Metal3 y 1359.12 0.20  core_clk 4.65 / 0.0 mean
   cif_data[27] output east  Metal3 y 1361.22 0.20  core_clk 4.65 / 0.0 mean
   cif_data[28] output east  Metal3 y 1363.32 0.20  core_clk 4.65 / 0.0 mean
   cif_data[29] output east  Metal3 y 1365.42 0.20  core_clk 4.65 / 0.0 mean
   cif_data[30] output east  Metal3 y 1367.52 0.20  core_clk 4.65 / 0.0 mean
   cif_data[31] output east  Metal3 y 1369.62 0.20  core_clk 4.65 / 0.0 mean
   cif_fic      output east  Metal3 y 1298.22 0.20  core_clk 4.65 / 0.0 mean
   cif_first    output east  Metal3 y 1294.02 0.20  core_clk 4.65 / 0.0 mean
   cif_last     output east  Metal3 y 1296.12 0.20  core_clk 4.65 / 0.0 mean
   cif_phase[0] output east  Metal3 y 1300.32 0.20  core_clk 4.65 / 0.0 mean
   cif_phase[1] output east  Metal3 y 1302.42 0.20  core_clk 4.65 / 0.0 mean
   cif_ready    input  east  Metal3 y 1289.82 0.20  core_clk 4.65 / 0.0 mean
   cif_valid    output east  Metal3 y 1291.92 0.20  core_clk 4.65 / 0.0 mean
   core_clk     input  south Metal2 x 1992.48 0.20  (clock)
   core_rst_n   input  south Metal2 x 1908.48 0.20  async    11.625 max
   edi_tdata[0] input  west  Metal3 y 1270.92 0.20  net_clk  3.6 / 0.0  mean
   edi_tdata[1] input  west  Metal3 y 1273.02 0.20  net_clk  3.6 / 0.0  mean
   edi_tdata[2] input  west  Metal3 y 1275.12 0.20  net_clk  3.6 / 0.0  mean
   edi_tdata[3] input  west  Metal3 y 1277.22 0.20  net_clk  3.6 / 0.0  mean
   edi_tdata[4] input  west  Metal3 y 1279.32 0.20  net_clk  3.6 / 0.0  mean
   edi_tdata[5] input  west  Metal3 y 1281.42 0.20  net_clk  3.6 / 0.0  mean
   edi_tdata[6] input  west  Metal3 y 1283.52 0.20  net_clk  3.6 / 0.0  mean
   edi_tdata[7] input  west  Metal3 y 1285.62 0.20  net_clk  3.6 / 0.0  mean
   edi_tlast    input  west  Metal3 y 1289.82 0.20  net_clk  3.6 / 0.0  mean
   edi_tready   output west  Metal3 y 1294.02 0.20  net_clk  3.6 / 0.0  mean
   edi_tuser    input  west  Metal3 y 1291.92 0.20  net_clk  3.6 / 0.0  mean
   edi_tvalid   input  west  Metal3 y 1287.72 0.20  net_clk  3.6 / 0.0  mean
   net_clk      input  west  Metal3 y 1296.12 0.20  (clock)
   net_rst_n    input  west  Metal3 y 1298.22 0.20  async    8.000 max
   pps          input  south Metal2 x 1906.08 0.20  ref_clk  30.0 / 0.0 port
   ref_clk      input  south Metal2 x 1903.68 0.20  (clock)
   ref_rst_n    input  south Metal2 x 1901.28 0.20  async    61.035 max
   ret_tdata[0] output west  Metal3 y 1300.32 0.20  net_clk  3.6 / 0.0  mean
   ret_tdata[1] output west  Metal3 y 1302.42 0.20  net_clk  3.6 / 0.0  mean
   ret_tdata[2] output west  Metal3 y 1304.52 0.20  net_clk  3.6 / 0.0  mean
   ret_tdata[3] output west  Metal3 y 1306.62 0.20  net_clk  3.6 / 0.0  mean
   ret_tdata[4] output west  Metal3 y 1308.72 0.20  net_clk  3.6 / 0.0  mean
   ret_tdata[5] output west  Metal3 y 1310.82 0.20  net_clk  3.6 / 0.0  mean
   ret_tdata[6] output west  Metal3 y 1312.92 0.20  net_clk  3.6 / 0.0  mean
   ret_tdata[7] output west  Metal3 y 1315.02 0.20  net_clk  3.6 / 0.0  mean
   ret_tlast    output west  Metal3 y 1319.22 0.20  net_clk  3.6 / 0.0  mean
   ret_tready   input  west  Metal3 y 1321.32 0.20  net_clk  3.6 / 0.0  mean
   ret_tvalid   output west  Metal3 y 1317.12 0.20  net_clk  3.6 / 0.0  mean
   scan_clk     input  south Metal2 x 1898.88 0.20  (clock)
   scan_en      input  south Metal2 x 1894.08 0.20           held at 0
   scan_in[0]   input  south Metal2 x 1874.88 0.20  core_clk 4.65 / 0.0 mean
   scan_in[1]   input  south Metal2 x 1877.28 0.20  core_clk 4.65 / 0.0 mean
   scan_in[2]   input  south Metal2 x 1879.68 0.20  core_clk 4.65 / 0.0 mean
   scan_in[3]   input  south Metal2 x 1882.08 0.20  core_clk 4.65 / 0.0 mean
   scan_in[4]   input  south Metal2 x 1884.48 0.20  core_clk 4.65 / 0.0 mean
   scan_in[5]   input  south Metal2 x 1886.88 0.20  core_clk 4.65 / 0.0 mean
   scan_in[6]   input  south Metal2 x 1889.28 0.20  net_clk  3.6 / 0.0  mean
   scan_in[7]   input  south Metal2 x 1891.68 0.20  ref_clk  30.0 / 0.0 port
   scan_out[0]  output south Metal2 x 1910.88 0.20  core_clk 4.65 / 0.0 mean
   scan_out[1]  output south Metal2 x 1913.28 0.20  core_clk 4.65 / 0.0 mean
   scan_out[2]  output south Metal2 x 1915.68 0.20  core_clk 4.65 / 0.0 mean
   scan_out[3]  output south Metal2 x 1918.08 0.20  core_clk 4.65 / 0.0 mean
   scan_out[4]  output south Metal2 x 1920.48 0.20  core_clk 4.65 / 0.0 mean
   scan_out[5]  output south Metal2 x 1922.88 0.20  core_clk 4.65 / 0.0 mean
   scan_out[6]  output south Metal2 x 1925.28 0.20  net_clk  3.6 / 0.0  mean
   scan_out[7]  output south Metal2 x 1927.68 0.20  ref_clk  30.0 / 0.0 port
   test_mode    input  south Metal2 x 1896.48 0.20           held at 0
   ============ ====== ===== ====== ========= ===== ======== ========== =========

.. end generated pins table

The scan ports keep the budget of their chain's tree in the func mode, and
their paths to and from the functional clocks are false paths there. The
raw resets are timed as asynchronous inputs with a maximum delay of one
period of their own clock.

3 Clocks
========

3.1 Insertion delay
-------------------

Each clock enters at its port, passes the test mux at its root and
reaches its registers through a balanced tree. In the shift mode the three
root muxes pass scan_clk to every register. The insertion delay at each
clock port is given in the next table from the timing models of each mode
and corner. These figures carry no derate. The minimum of core_clk and
scan_clk is set by the SRAM clock pins, which are scheduled early
(section 4).

.. begin generated clocks table (flow/scripts/view_pins.tcl, run release13)

.. table:: Clock insertion delay

   ======== ===== ====== ======== ========
   Clock    Mode  Corner Min (ns) Max (ns)
   ======== ===== ====== ======== ========
   core_clk func  slow   0.913    2.362
   net_clk  func  slow   0.843    1.007
   ref_clk  func  slow   1.035    1.252
   core_clk func  fast   0.420    1.072
   net_clk  func  fast   0.367    0.457
   ref_clk  func  fast   0.485    0.591
   scan_clk shift slow   0.916    2.365
   scan_clk shift fast   0.424    1.076
   ======== ===== ====== ======== ========

.. end generated clocks table

The chip balances its own taps (the MAC and the modulator) against these
trees. The specification caps the insertion delay at 2.7 ns at the slow
corner and the skew at 0.6 ns. The register latencies of run release13
are given in the next table from the project's own clock check (``make
check-clocks``: extracted parasitics, slow corner, with the sign-off
capacitance factor of 1.12 and 5% OCV), with what the block leaves of the
cap. The table above carries no derate and reads lower.

.. table:: Insertion delay against the cap, slow corner, run release13

   ========== ====== ========== =========== ========== =========== ==========
   Clock      Mode   Registers  Latest (ns) Mean (ns)  Spread (ns) Left (ns)
   ========== ====== ========== =========== ========== =========== ==========
   core_clk   func   10,646     2.524       2.226      0.520       0.176
   net_clk    func   1,503      1.118       1.103      0.169       1.582
   ref_clk    func   163        1.377       1.167      0.228       1.323
   scan_clk   shift  12,312     2.599       2.286      0.563       0.101
   ========== ====== ========== =========== ========== =========== ==========

Every clock meets the cap and the 0.6 ns skew limit of section 8 of the
specification in run release13. Of the four, scan_clk comes closest to
both, with 0.101 ns left under the cap and a spread of 0.563 ns (2.036 to
2.599 ns), 0.037 ns under the limit.

3.2 Port registers
------------------

The registers on port paths are held near the mean latency of their clock,
so that a budget counted from the mean holds at every port. The sign-off
command measures their offsets from the mean. In run release13 the
largest offsets at the slow corner were 0.147 ns on core_clk (76 port
registers) and 0.146 ns on net_clk (27), against a limit of 0.5 ns. The
one ref_clk port register lay 0.004 ns from its mean, against 1.831 ns,
and the largest scan_clk offset in shift was 0.259 ns (124 port
registers), against 1.2 ns. The mean latencies of section 3.3 come from
the hand-off SDC of the same run.

3.3 Budget references
---------------------

The register clock pins from which the hand-off SDC counts the port
budgets are listed in the next table, with the mean latency of the clock's
registers and that of the chosen pin. Latencies are midway between early
and late arrival, with derates, as the sign-off command measures them.
The 1PPS input counts from the ref_clk port.

.. begin generated references table (flow/scripts/view_pins.tcl, run release13)

.. table:: Port budget references

   ======== ===== ====== ========= ======== ============================================
   Clock    Mode  Corner Mean (ns) Pin (ns) Register clock pin
   ======== ===== ====== ========= ======== ============================================
   net_clk  func  slow   1.049     1.049    u_edi_fifo.storage[5][28]$_DFFE_PP_/CLK
   core_clk func  slow   2.119     2.119    u_release.last_seconds[11]$_DFFE_PN0P_/CLK
   net_clk  func  fast   0.461     0.461    u_edi_rx.queue_word[24]$_DFFE_PN0P_/CLK
   core_clk func  fast   0.956     0.956    u_encoder.u_table.fields[1409]$_DFF_P_/CLK
   scan_clk shift slow   2.176     2.176    u_rs_decoder.erasure_list[114]$_DFF_PN0_/CLK
   scan_clk shift fast   0.978     0.978    u_frag_store.store_pseq[21]$_DFFE_PN0P_/CLK
   ======== ===== ====== ========= ======== ============================================

.. end generated references table

4 Skew schedule
===============

One group is scheduled away from its clock's registers: the nine SRAM
clock pins (FS0, FS1, RB0 to RB2 and TI0 to TI3, pin A_CLK) on core_clk.
It is listed in the next table with its figures from the own clock check
of run release13 at the slow corner.

.. table:: Skew schedule, run release13

   ============ ============ ============= ============== ===================
   Group        Offset (ns)  Tolerance     Target (ns)    Achieved (ns)
   ============ ============ ============= ============== ===================
   macros       -1.15        0.15 ns       1.076          1.005 to 1.142
   ============ ============ ============= ============== ===================

The offset counts from the mean latency of the core_clk registers (2.226
ns in run release13). The macro pins lie from 0.071 ns before to 0.066 ns
after the target, inside the tolerance. The macros' data, mask, address
and enable pins need 1.05 to 1.11 ns of hold at the slow corner, and the
early clock removes most hold repair on them and gives each read about 1
ns more. The schedule lies wholly inside the block. The chip must not add
delay between the core_clk port and the block, nor retime the block's
tree, beyond what it applies to every core_clk sink equally, and it must
not put a clock gate or a mux of its own on only part of the block's tree.

5 Power
=======

The block has one supply, VDD (1.2 V nominal), and one ground, VSS. The
standard-cell rails on Metal1 are joined to vertical TopMetal1 straps, and
horizontal Metal5 straps cross the Metal4 supply pins of each SRAM (VDD!,
VDDARRAY! and VSS!, all on VDD or VSS). The TopMetal1 straps are the
block's supply pins. Their geometry is given in the next table.

.. table:: TopMetal1 supply straps

   ===================== ==========================================
   Item                  Value
   ===================== ==========================================
   Width                 2.2 um
   Pitch of each net     75.6 um
   First VSS strap       centre x = 48.64 um (13.6 um into the core)
   First VDD strap       centre x = 86.44 um
   Straps                52 VDD, 52 VSS
   Extent                y = 37.58 to 2,619.76 um
   ===================== ==========================================

The chip joins the straps from TopMetal2 with TopVia2. The block draws no
shape on TopMetal2, and the chip's TopMetal2 lines must keep the kit's
spacing among themselves. The specification allows 3% of static drop on
each rail for the chip as a whole. In run release13 the sign-off IR
check gave 0.112% on VDD and 0.099% on VSS, with every strap fed, and the
power check gave 55.0 mW on the workload at the typical corner. The rest
of the 3% is left to the chip's grid and bumps. The block's result holds
only if the chip feeds every strap.

6 Resets and modes
==================

6.1 Resets
----------

Each clock domain has its own asynchronous, active-low reset input
(core_rst_n, net_rst_n, ref_rst_n), released through a two-stage
synchronizer in its domain. A reset must be held low for at least 1 us
with every clock running. That is 16 ref_clk, 86 core_clk and 125 net_clk
cycles, which covers each synchronizer and each peer domain that sees the
reset through one. The resets may be applied alone or together.

What a reset of one domain alone does at the ports is given in the next
table.

.. table:: Reset of one domain

   ============ ===================================================================
   Reset        Effect at the ports
   ============ ===================================================================
   core_rst_n   cif_valid is low and cif_ready is ignored. edi_tready is low
                until the net side of the FIFOs sees the release. Local time
                keeps running.
   net_rst_n    edi_tready and ret_tvalid are low. The packet in flight on
                either stream is lost. Core state is kept.
   ref_rst_n    Local time is invalid until the seconds are set again and a
                pps edge arrives. No frame is admitted meanwhile, and buffered
                frames wait.
   ============ ===================================================================

6.2 Modes
---------

The two modes are set by static ports, as given in the next table. In the
shift mode the test mux at each root passes scan_clk, every internal reset
is held released, and every clock gate is open.

.. table:: Modes

   ======== =========== ========= =============================================
   Mode     test_mode   scan_en   Clocks
   ======== =========== ========= =============================================
   func     0           0         core_clk, net_clk, ref_clk
   shift    1           1         scan_clk to every register, 25 MHz (40 ns)
   ======== =========== ========= =============================================

The block has eight scan chains, each on one functional tree, as given in
the next table from the scan report of run release13. Chain n runs from
scan_in[n] to scan_out[n], and a shift takes 1,789 scan_clk cycles, the
longest chain.

.. table:: Scan chains, run release13

   ====== =========== ======== ===========================
   Chain  Tree        Length   Ports
   ====== =========== ======== ===========================
   0      core_clk    1,789    scan_in[0], scan_out[0]
   1      core_clk    1,784    scan_in[1], scan_out[1]
   2      core_clk    1,769    scan_in[2], scan_out[2]
   3      core_clk    1,768    scan_in[3], scan_out[3]
   4      core_clk    1,768    scan_in[4], scan_out[4]
   5      core_clk    1,768    scan_in[5], scan_out[5]
   6      net_clk     1,503    scan_in[6], scan_out[6]
   7      ref_clk     163      scan_in[7], scan_out[7]
   ====== =========== ======== ===========================

A capture mode is not constrained or signed off. Only shift is timed in
test.

7 Memories
==========

The nine SRAMs are RM_IHPSG13_1P_1024x64_c2_bm_bist (FS0, FS1) and
RM_IHPSG13_1P_2048x64_c2_bm_bist (RB0 to RB2, TI0 to TI3). Their BIST
ports are tied inactive inside the block (A_BIST_EN and the other BIST
inputs low) and are not brought to the ports. A_DLY is tied high. The block
contains no memory test: no BIST controller, no memory wrapper in the scan
chains, and no pattern for the arrays. Scan reaches the logic around each
SRAM, not the arrays.

8 Known misses
==============

The sign-off command passed every check in run release13 (29 passed),
and the project's own clock, scan, four-state reset and view checks
passed on the same layout. The one miss is the strict antenna count of
section 1, which marked two gates, both of input B of cell _066279_
(sg13g2_nand3_1, net _009292_), at a cumulative ratio of 200.4 on Metal4
against the technology LEF's ratio of 200. The sign-off command's antenna check
found no net over its rule on the same layout.

Setup and hold pass in both modes at every corner in run release13 (setup
+0.719 ns at the slow corner, hold +0.086 ns in func and +0.083 ns in
shift at the fast corner), as do all recovery and removal checks. The
clock figures are measured with the sign-off capacitance factor of 1.12 at
the slow corner. A chip that balances its own taps against these trees
must allow for the latencies of section 3.1.
