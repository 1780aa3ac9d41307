# Vigor-MFE

Vigor-MFE is the EDI-to-CIF front end of a DAB/DAB+ SFN exciter chip. It
takes EDI packets from the chip's Ethernet MAC on an 8-bit AXI4-Stream,
rebuilds protected AF packets by RS(255,207) erasure decoding, holds each ETI
frame until its timestamp plus the network delay, codes it (energy dispersal,
K=7 convolutional code, EEP puncturing, time interleaving by sub-channel) and
sends the CIF to the OFDM modulator on a 32-bit valid/ready port. It is one
flat block in IHP SG13G2 at 86.016 MHz with nine SRAM macros, four clocks and
two modes (func, shift), with full scan and clock gating.

![Final layout of run release13](runs/final.png)

The picture is the final layout of run release13 without its fill cells:
the north row RB0, RB1, TI0, TI1, the south row RB2, TI2, TI3, the fragment
stores FS0 over FS1 in the channel, and the net domain fenced beside the
west pins.

**Status: not signed off at every target (run release13, SIGNOFF PASS).**
Release13 is the layout of the same RTL as release12 with a diode at every SRAM input
and at every gate that an SRAM drives, built by `make signoff` from an
empty build folder at commit f3b787e. The sign-off command passed all 29
checks, and every own check passed except one. The strict antenna count
on its GDS, which sign-off does not make, marks one input of one logic
gate at a ratio of 200.4 against 200 (section "Run release13"), so the
layout is not signed off at every target. `signoff run --release` was not
run, and the open items in signoff/pending (UEP profiles, mutant survivor
15, the strict antenna count) stand.

## Run release13

| Item | Value |
|---|---|
| Commit | f3b787e; later commits change records and documents only |
| Build folder | empty; `make cts` at 623b9ae (the stages up to the tree are the same at f3b787e), then `make signoff SIGNOFF_FLAGS=--record` |
| Run | The run's first global route (run diode1, commit d2d89c7) left 48 SRAM pins or gates whose nearest free diode lay beyond the reach then set (85 to 112.5 um from the pin) and was stopped in detailed routing. Global route and routing were redone at 6d78b78. Its first ECO (commit 6d78b78) left six bit-mask nets over the fanout limit and was stopped in the views. The ECO, final stage, views and sign-off were redone at f3b787e (runs/release13.rst) |
| Verdict | SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults, record |
| Own checks | check-clocks (insertion, skew, schedule, utilization 55.42%, hold buffers 4.17%, TopMetal2, SRAM diodes), check-scan, xcheck and check-views pass; check-antennas fails (next row), so `make signoff` ends with an error |
| Strict antenna count | FAIL: one input (B of nand3 _066279_, net _009292_, its NMOS and PMOS gates) at a cumulative Metal4 ratio of 200.4 against 200. No SRAM net is marked. |
| `signoff run --release` | not run: it counts the open items of signoff/pending as failures, and three stand |

## Changes since release12

- Every SRAM input has a diode of its own on its net just outside the
  halo, and every gate on a net that an SRAM output drives has one beside
  it (commits d2d89c7 to f3b787e, specification section 6). Release12's
  GDS broke the technology LEF's cumulative antenna ratio on three nets
  into the time interleaver's SRAMs (TI0 A_ADDR[10] at 248 on Metal3,
  TI1 A_ADDR[4] and A_ADDR[5] at 228 and 223 on Metal4), counted with the
  metal and gates inside the SRAMs, which sign-off's antenna check does not
  see. In release13 the global-route stage added 3,164 diodes before the
  route and 416 ahead of antenna repair (19,487 um2 in all), and the ECO
  added none.
- `make check-antennas` makes the strict antenna count on the GDS with a
  run-time copy of the kit's antenna deck that counts a driver or diode
  only from the metal that joins it, and fails on any gate at or over the
  ratio. `make signoff` runs it beside the sign-off command, and `make
  ci` runs it on a layout made to break the ratio, where it must fail.
- check_physical (`make check-clocks`) fails on an SRAM pin with neither a
  diode nor its net's driver within reach, or a gate that an SRAM drives
  without a diode. It failed on the placed database (1,076 of 3,164).

## Changes since release7

- The release unit follows a source that restarts with other frame
  counts (commit 110cea6, interface section 5.1). While no buffered frame
  has the next count, the earliest buffered frame is next, and it is
  released if its release time is not later than the muting deadline; the
  count order then restarts at its count. A lost frame is still muted in
  its own period. Before, every frame of the new stream was dropped as
  stale and muted frames were coded for good.
- A packet that finds every release slot taken, one of them being read by
  the encoder, waits for that slot instead of being counted in
  FRAME_NO_SLOT (commit 62040c8, interface section 4.3). With 192 ms of
  network delay, about one frame in nine was lost before.
- Local time holds a TIME_SET for 17 ref_clk cycles after it is taken, so
  no pps edge less than 1 us after the request applies it; the first edge
  from 2 us after the request does (commit 3905cb0, interface section 7).
  Before, an edge 0.28 us after the request could load the seconds.
- The loads of the registers without reset that another domain reads
  (FIFO storage, the time snapshot and the TIME_SET data) are made from
  registers that clear synchronously and are stopped by a hold that the
  reset raises asynchronously, so a reset assertion can stop such a load
  but never pulse it (commits 3905cb0 and 3901fb3). The crossing waivers
  give that reason.
- Tests: the bench's case jump (after mute) and case spread (after stall),
  a TIME_SET sweep in the config run, a NEXT_COUNT check at the end of
  every case, and the workload's coding-time figure; unit bench cases for
  the restart and the slot wait. Each new test fails on the RTL before the
  repairs. The number of bench runs stays at twelve, the sign-off
  command's limit. With LANES set to 8 in a copy of the RTL, the
  workload, config, mute and jump, and stall and spread runs pass too
  (codeword_cycles 2,048 against 3,000, release latency 4, frame_cycles
  5,659).
- Documents: three statements corrected and ten open cases closed in the
  interface document and the specification (commits 602aeaf, cf79235 and
  92ab95d), among them the coding-time bound of 31,000 core_clk cycles for
  the slowest frames in place of 20,000.
- The tree stage copies each clock gate whose registers spread over more
  than 800 um (24 gates gave 40 copies, the release buffer's eight
  slot-field gates among them), takes out the tree builder's delay buffers
  and pads early branches from the timer's latencies (commit 59a9f67,
  specification section 8, runs/cts6.rst). The builder had delayed every
  branch to its own estimate of the slot-field branch and overshot it. On
  the same placement the tree stage put core_clk at 2.362 to 3.002 ns in
  release8 and at 1.977 to 2.370 ns in release10; on the routed layout,
  ahead of the ECO stage, release8 read 2.436 to 3.301 ns and release10
  2.001 to 2.508 ns.
- The ECO stage routes again a clock trunk that its antenna step's global
  route unwires, under the trunk rule, instead of stopping (commit
  cf5a0fa). Run eco5, release8's ECO stage with that change, then stopped
  on nine router markers beside the rerouted trunks (runs/eco5.rst).
  Release10's antenna step unwired no trunk and stopped on 50 spacing
  markers inside core_clk trunk nets that its route session had left
  clean (runs/release10.rst). The antenna step now counts the markers on
  the nets that it routes and on ECO cells (commit cc0d0c8), and
  release11 passed it with none.
- The ECO stage moves late clock branches only where the latest core_clk
  register lies above 2.6 ns (commit 89d7159). On release10's routed tree
  (latest 2.508 ns, spread 0.507 ns) the moves had widened the spread to
  0.655 ns in release11.
- The final stage moves apart cuts of different nets that stand within
  0.22 um (commit e6a240d). The kit's LVS extraction grows each Via1 to
  Via4 cut by 0.11 um, so two cuts at Via1's minimum spacing read as one
  contact. This gave release11's one LVS short (_001717_ with _008615_ on
  pins B and C of cell _061925_). A cut on a Metal1 pin moves 0.02 um
  along the pin, and the stage stops where a pair is left.
- The ECO stage's diode step and `make repair-margins` landed after
  release7 and changed nothing in its layout (commits cc48c31 to d404067,
  runs/ant1.rst, runs/margins1.rst, run repro10).

The global-route repair margins of 60% on slew and capacitance were set
from measurement (run margins1, runs/margins1.rst, `make repair-margins` on
release7's build): at the 99th percentile extraction gave 1.863 times the
global-route estimate of a net's load and 1.977 times its slew, and 60% is
the margin that keeps such a net under the ECO stage's threshold of 80% of
its limit. The repair at 60% added 1,421 buffers, +0.5% of cell area at
global route.

Weaknesses that remain, each with what limits it:

- The strict antenna count marks logic nets that check_antennas passes
  just under the ratio: in release13 one input at 200.4 on Metal4, which
  check_antennas reads at 199.81. After detailed routing the flow gives
  diodes only to nets over the ratio, with no margin, and no flow step
  reads the strict count's markers.
- The SRAM diodes sit 40 to 130 um from their pins, outside the halo, and
  a diode counts only if the route joins it to the pin below the metal
  that carries the long wire. The strict count is the check of that.
- Setup holds for this layout, not for every layout of this flow. Run
  route11 missed setup by 0.366 ns on the path from u_tag_decoder.first to
  the release buffer's write data, where one-strength NOR gates drove long
  wires; the same path met setup in every release since. A change ahead
  of detailed routing gives a new layout, whose setup must be read again.
- The tree stage balances on the placement estimate. Routing moved
  release10's late end from 2.370 to 2.508 ns, 0.19 ns under the cap, and
  release8's by 0.30 ns. The gate copies and the padding follow the
  placement, so another placement gives another tree.
- The ECO stage's moves of late clock branches were made for release6's
  tree, whose late end lay far above the rest. On release10's tree they
  widened the spread (release11), and they now run only above 2.6 ns. The
  stage has no test that the moves reduce the spread they are meant to
  reduce.
- The final stage moves only Via1 cuts that sit on a cell's Metal1 pin
  with room to move. Any other pair of cuts within 0.22 um stops the
  stage. The detailed router does not avoid such pairs.
- Setup slack came out at +0.081 ns in release12 and +0.719 ns in
  release13 on the same RTL. The path to TI0.req that bound release12
  depends on the layout.
- The ECO stage's antenna step routes its nets among held wires, with no
  round that releases held nets named in its markers.
- UEP profiles are not coded, since the profile table of ETSI EN 300 401
  is not on this machine. Mutant survivor 15 is killed by a bench run of
  223 s that the bench budget leaves out.

## Earlier runs

Run release12 (runs/release12.rst) was `make gds views` and the targets of
`make signoff` at commit e6a240d on a copy of release10's build folder:
SIGNOFF PASS with 28 checks, setup +0.081 ns, and every own check passed.
Its GDS broke the antenna ratio on three nets into the time interleaver's
SRAMs, counted with the SRAMs' own metal and gates, which sign-off does
not see. Release13 replaces it.

Run release11 (runs/release11.rst) finished release10's ECO stage at
commit cc0d0c8, with the moves of late branches, and gave SIGNOFF FAIL on
one LVS short, with core_clk and scan_clk skew of 0.655 ns against 0.6 ns
by the own check.

Run release10 (runs/release10.rst) was `make signoff` at commit 59a9f67 on
a copy of release8's build folder up to placement. Its routed layout met
every clock target ahead of the ECO stage (core_clk 2.001 to 2.508 ns,
scan_clk 2.062 to 2.583 ns, the macro group 0.078 ns late), and it stopped
in the ECO stage's antenna step on 50 spacing markers inside clock trunk
nets. Release11 finished its ECO stage, and release12 ran it again.

Run release8 (runs/release8.rst) was `make gds views` from an empty build
folder at commit 3901fb3, the repaired RTL with release7's flow. It stopped
in the ECO stage when the antenna step's global route took the wires off a
core_clk trunk. Its routed layout missed the clock targets by the own
check (core_clk 2.436 to 3.301 ns, scan_clk up to 3.379 ns, the macro
schedule 0.562 ns early), and the sign-off command's partial run on it
(`-D stage=8_route`) passed the seven checks it ran. Run eco5 reran its
ECO stage with the trunk rerouted and stopped on nine markers. Trial cts5
(runs/cts5.rst) took some of the tree builder's delay buffers out and
gained 0.11 ns; it was not taken in, and its step stays in the tree as
runs/cts5.patch, outside the build and CI, which applies to
flow/scripts/cts.tcl at commit 948f084.

Run release7 (commit c6e49a9, runs/release7.rst) was the last sign-off of
the RTL before the repairs (commit 6f53e65): `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder, SIGNOFF PASS with 28
checks, every own check passed (core_clk 1.999 to 2.558 ns, scan_clk up to
2.644 ns), and `signoff run --release` passed on run lift1's equal build
folder. Its ECO stage added the moves of late clock branches.

Run release6 (commit 946411d, runs/release6.rst) gave SIGNOFF PASS with 28
checks and missed one own figure, scan_clk insertion 2.786 ns against
2.7 ns. Release 1.4 (commit 3a603a8, runs/release-1.4.rst) gave SIGNOFF
PASS with 28 checks and missed scan_clk insertion (2.786 ns) and skew
(0.708 ns); it registered the TAG decoder's duplicate search, brought the
far-register reach to 200 um and put the ECO stage in the chain. Release
1.1 (commit dc32c43) met setup by 0.345 ns but left one clock pin at
168.6 ps of slew; release 1.2 (7b5f373) missed setup by 0.037 ns; release
1.0 (309b4d1) stood at setup -0.988 ns, hold -0.071 ns and 8 slow clock
pins.

## RTL freeze and outline

The RTL was frozen at commit 3bab3cd and the outline fixed from its placed
area at 52% utilization. Two changes followed. The first, with review
finding 20 as its reason, makes the time interleaver delay each sub-channel
on its own (commit 89c988c, reviewed before the RTL, findings 23 to 31). It
added 5.4% of synthesized cell area, and the placed utilization went from
52.04% to 52.40% on the same outline. Barring sg13g2_buf_1 took it to
52.73% (release-1.1). The second registers the TAG decoder's duplicate
search (commits a279231 and 30eed63, review findings 32 to 36). Its reason
is the sign-off timing report of that path: 10.9 ns of logic from scan_slot
to the duplicate flag, which met setup by 0.345 ns in release 1.1 and missed
by 0.037 ns in release 1.2 and by 0.281 ns in run route10. The change added
633 um2 of synthesized cell area, and the placed area of release-1.3 is
2,255 um2 over release-1.1's (52.75% against 52.73%). The RTL repairs of
commits 110cea6 to 3901fb3 changed no port and took the placement from
66,676 to 66,910 cells (52.77%, runs release8 and release10).

| Item | Value |
|---|---|
| Die | 3,987.36 x 2,657.34 um (10,595,800 um2, the outline goal) |
| Core | 3,917.28 x 2,581.74 um |
| Placed utilization | 52.77% (release13's placement, built from an empty folder; release8's was the same figure) |
| Placed cells | 66,910 (release8, release10 and release13), 1,041 of them tie cells |

The 32,000 cells of the requirements were an estimate. The breakdown by unit
and by stage is in the specification (section 7) and comes
from `make size-report`.

## Targets

Each figure names its run. Rows that name release13 are from its final
layout. Rows that name another run give a figure that release13 does not
measure again.
`signoff` is the sign-off command installed on the machine; only its
SIGNOFF PASS counts as signed off. Own checks are the
project's scripts for what the command does not measure, run by `make
signoff` on the same layout.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, slow corner | >= 0 | +0.719 ns at worst (u_tag_decoder.first to RB0 write data); every mode and corner meets | release13 (signoff slack) | met |
| Hold, fast corner | >= 0 | +0.083 ns at worst (shift), +0.086 ns (func) | release13 (signoff slack) | met |
| Recovery and removal | >= 0 | met in both modes, removal +0.372 ns at worst (shift, fast) | release13 (signoff slack) | met |
| Setup uncertainty 3%, hold 50 ps, OCV 5% | in the SDC | sdc check passes | release13 (signoff sdc) | met |
| EDI and return stream budget | 3.6 ns in and out | in the SDC; net_clk port-register skew 0.146 ns (limit 0.5) | release13 (signoff sdc, clocks) | met |
| CIF budget | 4.6 ns, 40% | in the SDC; core_clk port-register skew 0.147 ns (limit 0.5) | release13 (signoff sdc, clocks) | met |
| 1PPS input delay | 30 ns | in the SDC | release13 (signoff sdc) | met |
| Clock slew | Liberty's and 150 ps at the typical corner | 140.0 ps at worst over 12,312 register clock pins (u_reply_fifo.storage[1][3]) | release13 (signoff clocks) | met |
| Insertion delay | <= 2.7 ns | core_clk 2.524, net_clk 1.118, ref_clk 1.377, scan_clk 2.599 ns (slow corner with the sign-off factor) | release13 (own check-clocks) | met |
| Skew outside the schedule | <= 0.6 ns | core_clk 0.520 (2.004 to 2.524), scan_clk 0.563 (2.036 to 2.599), net_clk 0.169, ref_clk 0.228 ns | release13 (own check-clocks) | met |
| Skew schedule groups | within 150 ps | macro group 1.005 to 1.142 ns against 1.076, 0.071 ns early at worst | release13 (own check-clocks) | met |
| Hold buffers | < 10% of cell area | 4.17% (4,173 cells, port delay cells included) | release13 (own check-clocks) | met |
| Static IR drop | <= 3% a rail | 0.112% VDD, 0.099% VSS | release13 (signoff ir) | met |
| TopMetal2 unused | no shape | 0 shapes | release13 (own check-physical) | met |
| Slew, capacitance, fanout | Liberty's | 0 misses | release13 (signoff electrical) | met |
| Antennas | no violation | 0 nets | release13 (signoff antenna) | met |
| Antennas counted on the GDS with the SRAM layouts | no gate at or over the technology LEF's ratio of 200 | one input at 200.4 on Metal4 (B of nand3 _066279_, net _009292_); no SRAM net | release13 (own check-antennas) | missed, open in signoff/pending |
| Diodes at the SRAMs | every SRAM input and every gate that an SRAM drives | 0 of 3,164 uncovered; 3,580 diodes from the global-route stage | release13 (own check-physical) | met |
| LVS | no open, short or port miss | 0 opens, 0 shorts, 11 of 11 items | release13 (signoff lvs) | met |
| DRC | no marker, main and extra rules | 0 markers, main and extra rules (3 of 3 items, 3,506 s); density not run | release13 (signoff drc) | met |
| Release latency | <= 5 core cycles | 4 cycles | release13 (signoff bench, goals) | met |
| Codeword recovery, 48 erasures | <= 24,000 / LANES cycles | 7,939 at LANES 2 (limit 12,000) | release13 (signoff goals) | met |
| Frame coding time | no longer than before the repairs | 5,659 cycles, the workload's longest frame from release time to last CIF word, equal on the RTL before the repairs (6f53e65) | bench workload (FIGURE frame_cycles) at 948f084 | met |
| TIME_SET timing | no pps edge under 1 us applies it | earliest edge that loads it 1,499 ns after the request, latest left pending 1,425 ns; every edge from 2 us loads it | bench config run at 029740b | met |
| Outline | die at most 10,595,800 um2 | 10,595,771 um2 | release13 (signoff goals) | met |
| Starting utilization | 52% | 52.77% placed, 55.42% final | release13 (own check-physical) | met |
| Placed cells | about 32,000 (estimate) | 66,910 placed, 1,041 of them tie cells; 80,105 standard cells in the final layout, fill left out, 3,758 of them diodes | release13 (placement; final) | over the estimate |
| Coverage | 90% lines and branches | 96.7% of lines, 96.0% of branches | release13 (signoff coverage) | met |
| Mutants | as the command sets | 96.7% and 95.0%, both bars met; survivors 15 (test outside the bench budget) and 96 (proved redundant) | release13 (signoff mutants) | met |
| Scan chains | eight, one tree each | eight chains flush, 3,770 shift cycles | release13 (own check-scan on the final netlist) | met |
| Four-state reset | no unknown control output | passes | release13 (make xcheck) | met |
| Interleaving by sub-channel | review finding 20 | case move passes (it failed on the RTL before commit 89c988c) | release13 (signoff bench) | met |
| Views read back | equal to sign-off | every item passes (abstract against the GDS, slack equal to sign-off, model arcs faster at fast) | release13 (own check-views) | met |
| Power | figure | 55.0 mW (workload, typical corner) | release13 (signoff power) | recorded |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks that the committed cases equal a fresh generation,
runs `signoff run --only lock,design,bench,mutants,coverage`, the four-state
reset check in Icarus, the induction proofs of the two redundant mutants, the
strict antenna count on a layout made to break it (it must fail there), the
flow through placement with its own checks, and `signoff run --early` on the
placed database. It took 9.8 minutes on a clean clone with an empty HOME
(commit c43cb4e, 8 of 8 passed).

Other targets, by stage of work:

| Target | What it does |
|---|---|
| `make cases` | Regenerates tests/cases from the reference model |
| `make bench` | Runs the twelve bench runs with Verilator |
| `make xcheck` | Four-state reset check in Icarus |
| `make proofs` | Induction proofs that mutant survivors 110 and 96 change no output |
| `make synth floorplan scan pdn place` | Flow stages, each with its checkpoint in build/flow |
| `make cts groute route eco final gds views` | Clock tree, routing, ECO, cut spacing and fill, GDS and the hand-off views |
| `make eco` | Moves of late clock branches (only where the latest register lies above 2.6 ns), padding of early ones and repair on extracted parasitics after routing, ahead of the final stage; diodes on the nets that its route leaves over the antenna ratio |
| `make ci-place` | Flow through placement with its checks |
| `make check-clocks` | Insertion delay, skew, skew schedule, hold buffers, utilization, TopMetal2 and the SRAM diodes on the final database |
| `make check-antennas` | Strict antenna count on build/flow/9_final.gds with the SRAM layouts, by a run-time copy of the kit's antenna deck that counts a driver or diode only from the metal that joins it (about half an hour or more) |
| `make check-antennas-case` | The same check on a layout made to break the ratio, where it must fail |
| `make check-scan` | Flushes a pattern through every scan chain of the netlist |
| `make repair-margins` | Global-route estimate against extraction, net by net, and the repair margin that this gives (`MARGIN_SIGNOFF=` a sign-off folder also compares the flow's extraction with its parasitics) |
| `make check-views` | Reads the views back and compares them with the sign-off slack |
| `make size-report` | Cells and area by unit and by stage |
| `make image image-final` | Pictures of the placed and the final layout |
| `make integration-tables` | Rewrites the generated tables of doc/integration.rst |
| `make signoff-run` | The whole sign-off run on build/flow (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make signoff` | Every stage to GDS and views, the sign-off run with the strict antenna count beside it, the views read back and the own checks |

A whole sign-off run includes the kit's extra DRC rules, which run on one
core; in run release13 the drc check took 3,506 s and ended last. The density rules are not run for the block.
They judge metal
and active density over windows of the whole die after fill, and the block
carries no fill shapes of its own: the chip fills after assembly, over the
block and around it, and only that fill can be judged against them.

## Tools

The project needs the tools installed on the machine: the `signoff`
command, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts'
ihp-sg13g2 platform in `$FLOW_HOME` (its LEF, Liberty and RC files are read
in place).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | Top-level testbench and the four-state check |
| tests/ | Reference model, generated cases, unit benches, proofs, scan shift bench, CI script |
| constraints/ | SDC for the func and shift modes, and the flow's additions |
| flow/ | Settings and one Tcl script a stage, driven by flow/flow.mk |
| signoff/ | Locked limits, sign-off configurations, open items |
| doc/ | Specification, interface, units, design review, integration notes |
| runs/ | Table of runs and a record of each run that decided something |
