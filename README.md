# Vigor-MFE

Vigor-MFE is the EDI-to-CIF front end of a DAB/DAB+ SFN exciter chip. It
takes EDI packets from the chip's Ethernet MAC on an 8-bit AXI4-Stream,
rebuilds protected AF packets by RS(255,207) erasure decoding, holds each ETI
frame until its timestamp plus the network delay, codes it (energy dispersal,
K=7 convolutional code, EEP puncturing, time interleaving by sub-channel) and
sends the CIF to the OFDM modulator on a 32-bit valid/ready port. It is one
flat block in IHP SG13G2 at 86.016 MHz with nine SRAM macros, four clocks and
two modes (func, shift), with full scan and clock gating.

![Routed layout of run release7](runs/final.png)

The picture is the routed layout of run release7 without its fill cells:
the north row RB0, RB1, TI0, TI1, the south row RB2, TI2, TI3, the fragment
stores FS0 over FS1 in the channel, and the net domain fenced beside the
west pins.

**Status: not signed off at this commit.** The RTL repairs of the release
unit, the TAG decoder, local time and the CDC FIFO (section "Changes since
release7") landed after release7, so release7's sign-off (SIGNOFF PASS and
every own check, below) holds for the RTL at commit 6f53e65 and not for
this one. Run release8, the repaired RTL on the frozen outline from an
empty build folder at commit 3901fb3, stopped in the ECO stage: its antenna
step took the wires off a core_clk trunk net beside a new diode, and the
stage stops on that. No final layout of the repaired RTL exists, so the
sign-off command has given no verdict on one. Its routed layout, before
the ECO, misses the clock targets by the own check: core_clk insertion
3.301 ns and scan_clk 3.379 ns against 2.7 ns, skew 0.865 ns against
0.6 ns. The tree came about 0.4 ns later than release6's at the tree
stage (runs/cts5.rst).

## Run release8

| Item | Value |
|---|---|
| Commit | 3901fb3 (the RTL repairs) in a fresh clone with an empty build folder; moved to 352d6d0 (tests, cases and records only) during the ECO stage |
| Run | release8, `make gds views` with an empty HOME and only PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE set; stopped after 237.5 minutes; record runs/release8.rst |
| Reached | detailed routing with no marker (32 antenna diodes); the ECO stage's repair (8 late leaves moved, 1,612 padding buffers on 1,128 early leaves) and route (2,936 nets); its antenna step stopped on clock trunk clknet_4_7_0_clknet_core_clk_root_regs |
| Routed, before the ECO | setup +0.408 ns, hold +0.351 ns slow and +0.009 ns fast (the ECO's extraction); the sign-off command on this database (`-D stage=8_route`, SIGNOFF PARTIAL) passed antenna, parasitics, electrical, corners, slack (setup +0.408 ns, hold +0.009 ns), clocks and routing |
| Own check-clocks, before the ECO | core_clk 2.436 to 3.301 ns (insertion and skew 0.865 ns fail), scan_clk 2.514 to 3.379 ns (fail), net_clk 1.105 and ref_clk 1.389 ns pass, the macro schedule 0.562 ns early (fail); utilization 55.27% and hold buffers 4.34% pass |
| Sign-off command on a final layout | not run, since none exists |

## Run release7

| Item | Value |
|---|---|
| Commit | c6e49a9, a fresh clone, for the whole run |
| Run | release7, `make signoff SIGNOFF_FLAGS=--record` from an empty build folder, with an empty HOME and only PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, 204.2 minutes, record runs/release7.rst |
| Layout | release6's up to detailed routing, byte for byte; the ECO stage then moved nine late core_clk branches to earlier trunk nets and rerouted 37 nets, with no router marker, open or antenna |
| Verdict | SIGNOFF PASS |
| Checks passed | 28: design, size, structure, bench, antenna, placement, equiv, grid, crossings, coverage, parasitics, electrical, slack, corners, macros, constrained, clocks, exceptions, sdc, gatesim, power, routing, ir, mutants, lvs, rtl, drc (main and extra rules, 4,864 s), goals |
| Not applicable | lock, frozen, rebuilt, levels, faults, record (runs/signoff.csv written from this run) |
| Own checks | check-clocks: core_clk insertion 2.558 ns and skew 0.558 ns, scan_clk insertion 2.644 ns and skew 0.558 ns, net_clk 1.124 and 0.190 ns, ref_clk 1.229 and 0.033 ns, skew schedule worst 0.082 ns early; check-physical (utilization 55.22%, hold buffers 4.33%, TopMetal2), check-views, check-scan and xcheck pass |
| `signoff run --release` | SIGNOFF PASS, release bars met, on run lift1's build folder (the same layout) with its own --out; the command leaves the kit's extra DRC rules out of a release run of over 10,000 cells, and they passed in the plain run |

Run lift1 ran the same commit's ECO stage and everything after it on a
copy of release6's build folder first, and reached the same layout: every
DEF, netlist and SDC from the ECO on equal to release7's, the GDS and the
parasitics files but for their dates (runs/release7.rst).

Changes since release6:

- The ECO stage moves late core_clk branches to earlier trunk nets of the
  same gating on the routed layout, ahead of its padding of early leaves
  (commit c6e49a9, section 8 of the specification). In release7 it moved
  one of the tree builder's delay buffers (960 registers below it) and
  eight leaf buffers of the ungated registers' tree. core_clk went from
  2.126-2.699 ns (release6) to 1.999-2.558 ns, and scan_clk, which enters
  the core_clk mux 0.087 ns after core_clk, from 2.786 to 2.644 ns. The
  padding found nothing to pad, and the worst register clock pin slew fell
  from 130.6 to 75.9 ps at the typical corner.
- Run edge1, a trial that was not taken in, put the scan_clk pin beside
  core_clk with a lighter port buffer and macro root. scan_clk's lag
  behind core_clk fell from 0.062 to 0.011 ns at the tree stage, but the
  new pin places changed the placement and the tree builder's balance,
  and the whole core_clk tree came 0.3 ns later (runs/edge1.rst).

Weaknesses that remain, each with what limits it:

- Setup holds for this layout, not for every layout of this flow. Run
  route11, the same RTL with a 0.1 ns setup margin in repair, missed setup
  by 0.366 ns on the path from u_tag_decoder.first to the release buffer's
  write data, where one-strength NOR gates drove long wires at slews over
  1 ns; the same path met setup in release-1.4, release6 and release7. A
  change ahead of detailed routing gives a new layout, whose setup must be
  read again.
- The core_clk tree's late end depends on the tree builder's balance, which
  any change ahead of the tree stage moves by tenths of a nanosecond (run
  edge1). The ECO stage's moves of late branches bring it under the cap on
  the routed layout only where an earlier trunk net of the same gating
  with room lies within 200 um; in release7 every branch above its ceiling
  found one.
- The ECO stage's antenna repair (a diode on each net that its route
  leaves over the ratio, routed in a third session) passed on route12's
  rebuilt ECO (run ant2) and stopped run release8: a net with pins beside
  a new diode loses its wires there without a message from the tool, the
  stage routes such nets again and stops if one is a clock trunk, and in
  release8 one was.
- UEP profiles are not coded, since the profile table of ETSI EN 300 401
  is not on this machine. Mutant survivor 15 is killed by a bench run of
  223 s that the bench budget leaves out.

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
- The flow is release7's. Its ECO stage gives a diode to each net that its
  route leaves over the antenna ratio and routes those nets in a third
  session (commits cc48c31 to d404067, runs/ant1.rst), and `make
  repair-margins` measures the global-route estimate against extraction
  (run margins1, runs/margins1.rst). Both landed after release7 and changed
  nothing in its layout (run repro10).

The global-route repair margins of 60% on slew and capacitance were set
from measurement (run margins1, runs/margins1.rst, `make repair-margins` on
release7's build): at the 99th percentile extraction gave 1.863 times the
global-route estimate of a net's load and 1.977 times its slew, and 60% is
the margin that keeps such a net under the ECO stage's threshold of 80% of
its limit. The setting stands, so no cell area is given back; the repair
at 60% added 1,421 buffers, +0.5% of cell area at global route. The
flow's extraction of the final layout and the sign-off command's parasitics
are equal net for net at both corners.

## Run release6

Run release6 was one whole `make signoff` from an empty build folder at
commit 946411d (177.7 minutes, runs/release6.rst). It gave SIGNOFF PASS
with 28 checks and eco4's layout byte for byte, and every own check passed
but one: scan_clk insertion 2.786 ns against 2.7 ns, with core_clk at
2.699 ns and scan_clk skew at 0.600 ns. Six attempts on that miss are
recorded there and in runs/cts4.rst; the seventh (run edge1) and the
eighth, the ECO stage's moves of late branches (release7), are above.

## Release 1.4

| Item | Value |
|---|---|
| Commit | 141ea69 when the flow started; moved to 3a603a8 (the ECO's release of clock leaf nets) during detailed routing, before the ECO stage began; and to f6a178b before the sign-off command started (a check script, pending rows, run records and documents); main from 3a603a8 on builds this layout |
| Run | release-1.4, `make signoff SIGNOFF_FLAGS=--record` from an empty build folder and an empty HOME, 192.4 minutes, record runs/release-1.4.rst |
| Verdict | SIGNOFF PASS |
| Checks passed | 28: design, size, structure, bench, antenna, placement, equiv, crossings, grid, coverage, parasitics, electrical, slack, corners, macros, constrained, clocks, exceptions, sdc, gatesim, routing, power, ir, mutants, lvs, rtl, drc (main and extra rules, 4,475 s), goals |
| Not applicable | lock, frozen, rebuilt, levels, faults, record (runs/signoff.csv written from this run) |
| Own checks | check-clocks: core_clk insertion 2.699 ns passes, scan_clk insertion 2.786 ns and core_clk/scan_clk skew 0.708 ns fail, skew schedule passes (worst 0.090 ns early); check-views, check-scan and xcheck pass |
| `signoff run --release` | not run, since the own checks do not all pass |

Changes since release 1.1:

- The TAG decoder compares the eight slots with the frame a cycle ahead of
  its duplicate scan and registers the result (commits a279231 and 30eed63,
  review findings 32 to 36). The 10.9 ns path from scan_slot to the
  duplicate flag, whose slack moved between +0.345 and -0.281 ns from
  layout to layout, is gone.
- A register more than 200 um from its clock driver gets a buffer of its
  own (250 um before). Clock slew now meets 150 ps on every register clock
  pin.
- The ECO stage is in the chain. It extracts the routed layout, repairs
  hold, slew, capacitance and fanout with the sign-off capacitance factors,
  and reroutes only the nets it touches and those in their way. In this
  run it added 15 hold cells and 7 fanout buffers, resized one gate, and
  rerouted 65 nets, which took fast hold from -0.031 to +0.039 ns (run
  release-1.3 stopped at that miss; runs/release-1.3.rst, runs/eco3.rst).

Earlier releases: release 1.1 (commit dc32c43, runs/release-1.1.rst) met
setup by 0.345 ns but left one clock pin at 168.6 ps of slew; release 1.2
(7b5f373) met slew and missed setup by 0.037 ns on the TAG decoder path;
release 1.0 (309b4d1, runs/release-1.0.rst) stood at setup -0.988 ns, hold
-0.071 ns and 8 slow clock pins.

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
2,255 um2 over release-1.1's (52.75% against 52.73%).

| Item | Value |
|---|---|
| Die | 3,987.36 x 2,657.34 um (10,595,800 um2, the outline goal) |
| Core | 3,917.28 x 2,581.74 um |
| Placed utilization | 52.75% (release-1.4; release6 and release7 made the same placement) |
| Placed cells | 66,676 (release-1.4, release6 and release7), 1,040 of them tie cells |

The 32,000 cells of the requirements were an estimate. The breakdown by unit
and by stage is in the specification (section 7) and comes
from `make size-report`.

## Targets

Each figure names its run. The figures are release7's, on the RTL before
the repairs (commit 6f53e65), except where a row names another run.
`signoff` is the sign-off command installed on the machine; only its
SIGNOFF PASS counts as signed off. Own checks are the
project's scripts for what the command does not measure, run by `make
signoff` on the same layout.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, slow corner | >= 0 | +0.550 ns (u_encoder.desc_legal); every mode and corner meets | release7 (signoff slack) | met |
| Hold, fast corner | >= 0 | +0.083 ns in func (u_rs_decoder.u_inverse.value[2]), +0.058 ns in shift (time_ticks[0]) | release7 (signoff slack) | met |
| Recovery and removal | >= 0 | met in both modes, removal +0.385 ns at worst (shift, fast) | release7 (signoff slack) | met |
| Setup uncertainty 3%, hold 50 ps, OCV 5% | in the SDC | sdc check passes | release7 (signoff sdc) | met |
| EDI and return stream budget | 3.6 ns in and out | in the SDC; net_clk port-register skew 0.019 ns (limit 0.5) | release7 (signoff sdc, clocks) | met |
| CIF budget | 4.6 ns, 40% | in the SDC; core_clk port-register skew 0.222 ns (limit 0.5) | release7 (signoff sdc, clocks) | met |
| 1PPS input delay | 30 ns | in the SDC | release7 (signoff sdc) | met |
| Clock slew | Liberty's and 150 ps at the typical corner | 75.9 ps at worst over 12,302 register clock pins (u_config.counter[128]) | release7 (signoff clocks) | met |
| Insertion delay | <= 2.7 ns | core_clk 2.558, net_clk 1.124, ref_clk 1.229, scan_clk 2.644 ns (slow corner with the sign-off factor) | own check-clocks on release7 | met |
| Skew outside the schedule | <= 0.6 ns | core_clk 0.558, net_clk 0.190, ref_clk 0.033, scan_clk 0.558 ns (2.086 to 2.644) | own check-clocks on release7 | met |
| Skew schedule groups | within 150 ps | macro group 1.030 to 1.145 ns against 1.112, 0.082 ns early at worst | own check-clocks on release7 | met |
| Hold buffers | < 10% of cell area | 4.33% (4,282 cells, ECO and port delay cells included) | own check-clocks on release7 | met |
| Static IR drop | <= 3% a rail | 0.079% VDD, 0.088% VSS | release7 (signoff ir) | met |
| TopMetal2 unused | no shape | 0 shapes | own check-physical on release7 | met |
| Slew, capacitance, fanout | Liberty's | 0 misses | release7 (signoff electrical) | met |
| Antennas | no violation | 0 nets | release7 (signoff antenna) | met |
| LVS | no open, short or port miss | passes | release7 (signoff lvs) | met |
| DRC | no marker, main and extra rules | 0 markers, main and extra rules (3 of 3 items, 4,864 s); density not run | release7 (signoff drc) | met |
| Release latency | <= 5 core cycles | 4 cycles | release7 (signoff bench, goals) | met |
| Codeword recovery, 48 erasures | <= 24,000 / LANES cycles | 7,939 at LANES 2 (limit 12,000) | release7 (signoff goals) | met |
| Frame coding time | no longer than before the repairs | 5,659 cycles, the workload's longest frame from release time to last CIF word, equal on the RTL before the repairs (6f53e65) | bench workload (FIGURE frame_cycles) at 948f084 | met |
| TIME_SET timing | no pps edge under 1 us applies it | earliest edge that loads it 1,499 ns after the request, latest left pending 1,425 ns; every edge from 2 us loads it | bench config run at 029740b | met |
| Outline | die at most 10,595,800 um2 | 10,595,771 um2 | release7 (signoff goals) | met |
| Starting utilization | 52% | 52.75% placed, 55.22% routed | release7 (own check-physical; the same placement as release-1.4 and release6) | met |
| Placed cells | about 32,000 (estimate) | 66,676 placed, 1,040 of them tie cells; 76,249 standard cells in the final layout, fill left out | release7 (placed and final) | over the estimate |
| Coverage | 90% lines and branches | 96.5% of lines, 95.8% of branches | release7 (signoff coverage) | met |
| Mutants | as the command sets | 96.7% and 95.0%, both bars met; survivors 15 (test outside the bench budget) and 96 (proved redundant) | release7 (signoff mutants) | met |
| Scan chains | eight, one tree each | eight chains flush, 3,768 shift cycles | own check-scan on release7's final netlist | met |
| Four-state reset | no unknown control output | passes | release7 (make xcheck) | met |
| Interleaving by sub-channel | review finding 20 | case move passes (it failed on the RTL before commit 89c988c) | release7 (signoff bench) | met |
| Views read back | equal to sign-off | 192 pin shapes, both SRAM layouts merged, 24 slack items equal to sign-off, model arcs faster at fast | own check-views on release7 | met |
| Power | figure | 55.2 mW (workload, typical corner; clock tree 29.5 mW) | release7 (signoff power) | recorded |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks that the committed cases equal a fresh generation,
runs `signoff run --only lock,design,bench,mutants,coverage`, the four-state
reset check in Icarus, the induction proofs of the two redundant mutants, the
flow through placement with its own checks, and `signoff run --early` on the
placed database. It took 17 minutes on a clean clone with an empty HOME
(commit 35faaba, 7 of 7 passed), with a sign-off run sharing the machine
for part of it.

Other targets, by stage of work:

| Target | What it does |
|---|---|
| `make cases` | Regenerates tests/cases from the reference model |
| `make bench` | Runs the twelve bench runs with Verilator |
| `make xcheck` | Four-state reset check in Icarus |
| `make proofs` | Induction proofs that mutant survivors 110 and 96 change no output |
| `make synth floorplan scan pdn place` | Flow stages, each with its checkpoint in build/flow |
| `make cts groute route eco final gds views` | Clock tree, routing, ECO, fill, GDS and the hand-off views |
| `make eco` | Moves of late clock branches, padding of early ones and repair on extracted parasitics after routing, ahead of the final stage; diodes on the nets that its route leaves over the antenna ratio |
| `make ci-place` | Flow through placement with its checks |
| `make check-clocks` | Insertion delay, skew, skew schedule, hold buffers, utilization and TopMetal2 on the final database |
| `make check-scan` | Flushes a pattern through every scan chain of the netlist |
| `make repair-margins` | Global-route estimate against extraction, net by net, and the repair margin that this gives (`MARGIN_SIGNOFF=` a sign-off folder also compares the flow's extraction with its parasitics) |
| `make check-views` | Reads the views back and compares them with the sign-off slack |
| `make size-report` | Cells and area by unit and by stage |
| `make image image-final` | Pictures of the placed and the final layout |
| `make integration-tables` | Rewrites the generated tables of doc/integration.rst |
| `make signoff-run` | The whole sign-off run on build/flow (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make signoff` | Every stage to GDS and views, the sign-off run, the views read back and the own checks |

A whole sign-off run includes the kit's extra DRC rules, which run on one
core; in run release7 the drc check ended 4,864 s into the sign-off
command, its last check. The density rules are not run for the block.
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
