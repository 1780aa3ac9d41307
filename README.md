# Vigor-MFE

Vigor-MFE is the EDI-to-CIF front end of a DAB/DAB+ SFN exciter chip. It
takes EDI packets from the chip's Ethernet MAC on an 8-bit AXI4-Stream,
rebuilds protected AF packets by RS(255,207) erasure decoding, holds each ETI
frame until its timestamp plus the network delay, codes it (energy dispersal,
K=7 convolutional code, EEP puncturing, time interleaving by sub-channel) and
sends the CIF to the OFDM modulator on a 32-bit valid/ready port. It is one
flat block in IHP SG13G2 at 86.016 MHz with nine SRAM macros, four clocks and
two modes (func, shift), with full scan and clock gating.

![Routed layout of release 1.1](runs/final.png)

The picture is the routed layout of run release-1.1 without its fill cells:
the north row RB0, RB1, TI0, TI1, the south row RB2, TI2, TI3, the fragment
stores FS0 over FS1 in the channel, and the net domain fenced beside the
west pins.

**Status: not signed off.** Release 1.1 is one `make signoff` from an empty
build folder on commit dc32c43; the clone was moved forward to 30157f3
(pending rows and the specification only) after the flow's final stage.
The sign-off command's verdict was SIGNOFF FAIL: 26 checks passed, clocks is
open on one clock pin's slew, and slack failed only on two pending rows
that no longer applied. Every setup, hold, recovery and removal item passed
(setup +0.345 ns, hold +0.040 ns), but the rows for release 1.0's setup and
hold misses were removed about 40 seconds after the command had read the
list, and the command fails a row under which nothing fails. With the rows
as they stand now, `signoff run --only slack,clocks` on the same layout
(run release-1.1a) gave PASS on slack (42 of 42 items) and OPEN on clocks
(the one slew pin, on the pending list), verdict SIGNOFF PARTIAL; with these
rows the whole run's verdict would have been SIGNOFF OPEN (inferred, not
run), which is still not signed off. The own clock checks miss insertion delay, skew and the macro
schedule on core_clk and scan_clk.

## Release 1.1

| Item | Value |
|---|---|
| Commit | dc32c43, the clone's commit when the flow and the sign-off command started (moved to 30157f3 after that); main from c94cb7f on builds the same flow, later commits changing only comments, pending rows and documents |
| Run | release-1.1, `make signoff SIGNOFF_FLAGS=--record` from an empty build folder, 140.6 minutes, record runs/release-1.1.rst |
| Verdict | SIGNOFF FAIL (slack on two stale pending rows; clocks open) |
| Checks passed | 26: design, size, structure, placement, bench, antenna, grid, crossings, equiv, parasitics, electrical, corners, coverage, macros, exceptions, constrained, sdc, gatesim, routing, power, ir, mutants, lvs, rtl, drc, goals |
| Open or failed | clocks (open, one pin's slew); slack (failed on the stale rows only); lock, frozen, rebuilt, levels, faults, record not applicable |
| `signoff run --release` | not run, since the verdict is not SIGNOFF PASS |

Changes since release 1.0: the flow times each corner with the sign-off
capacitance factors (slow x1.12, fast x0.88) and no longer uses
sg13g2_buf_1, which closed the TAG decoder's setup path (-0.988 to
+0.345 ns); input ports are repaired for hold to a wider margin at global
route, which closed the pps input (-0.071 to +0.393 ns); and a clock
register more than 250 um from its driver gets a buffer of its own, which
took the slow clock pins from 8 to 1.

The misses, each with what limits it:

- Clock slew 168.6 ps against 150 ps at the typical corner on one register
  clock pin (slot_seconds[223]), 252 um from its leaf buffer, just past the
  250 um reach. Release 1.2, the same flow with a 200 um reach, met the
  slew limit on every pin but missed setup by 0.037 ns on one endpoint (the
  same TAG decoder path; its whole run: SIGNOFF FAIL, 27 checks passed,
  slack failed on that endpoint alone), so main keeps 250 um and builds
  release 1.1. The path is 10.9 ns of logic through one-strength gates on
  long wires, and its slack moved by about 0.4 ns between the two layouts;
  a trial with a 0.1 ns setup margin in repair (run route10) ended at
  -0.281 ns on it, so it needs a fix in the path itself (a pipeline stage
  or repair on the routed database).
- Own checks, with the sign-off capacitance factor at the slow corner:
  core_clk insertion 2.771 ns and scan_clk 2.868 ns (limit 2.7), core_clk
  and scan_clk skew 0.753 ns (limit 0.6), and the macro group 0.263 ns
  early at worst (tolerance 0.15). The core_clk register tree is two
  die-wide trees deep; three attempts at the tree stage (late leaves to
  earlier drivers, far registers to nearer leaves, one buffer level below
  small gates) each left the spread over 0.6 ns.
- The ECO stage reroutes only what it touches and opens no net, but still
  stops on one short and two antenna nets, so it is not in the chain.
- UEP profiles are not coded, since the profile table of ETSI EN 300 401
  is not on this machine. Mutant survivor 15 is killed by a bench run of
  223 s that the bench budget leaves out.

Release 1.0 (commit 309b4d1, runs/release-1.0.rst) stood at setup
-0.988 ns, hold -0.071 ns and 8 slow clock pins.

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
| Placed utilization | 52.73% (release-1.1) |
| Placed cells | 66,937 (release-1.1), 1,048 of them tie cells |

The 32,000 cells of the requirements were an estimate. The breakdown by unit
and by stage is in the specification (doc/plan.rst, section 7) and comes
from `make size-report`.

## Targets

Each figure names its run. `signoff` is the sign-off command installed on the
machine; only its SIGNOFF PASS counts as signed off. Own checks are the
project's scripts for what the command does not measure, run by `make
signoff` on the same layout.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, slow corner | >= 0 | +0.345 ns (u_tag_decoder.duplicate); every mode and corner meets | release-1.1 (signoff slack) | met |
| Hold, fast corner | >= 0 | +0.040 ns in shift, +0.063 ns in func; pps +0.393 ns | release-1.1 (signoff slack) | met |
| Recovery and removal | >= 0 | met in both modes | release-1.1 (signoff slack) | met |
| Setup uncertainty 3%, hold 50 ps, OCV 5% | in the SDC | sdc check passes | release-1.1 (signoff sdc) | met |
| EDI and return stream budget | 3.6 ns in and out | in the SDC; net_clk port-register skew 0.130 ns (limit 0.5) | release-1.1 (signoff sdc, clocks) | met |
| CIF budget | 4.6 ns, 40% | in the SDC; core_clk port-register skew 0.088 ns | release-1.1 (signoff sdc, clocks) | met |
| 1PPS input delay | 30 ns | in the SDC | release-1.1 (signoff sdc) | met |
| Clock slew | Liberty's and 150 ps at the typical corner | 168.6 ps on 1 of 12,294 register clock pins | release-1.1 (signoff clocks) | open |
| Insertion delay | <= 2.7 ns | core_clk 2.771, net_clk 1.099, ref_clk 1.454, scan_clk 2.868 ns (slow corner with the sign-off factor) | own check-clocks on release-1.1 | open (core_clk, scan_clk) |
| Skew outside the schedule | <= 0.6 ns | core_clk 0.753, net_clk 0.159, ref_clk 0.200, scan_clk 0.753 ns | own check-clocks on release-1.1 | open (core_clk, scan_clk) |
| Skew schedule groups | within 150 ps | macro group 0.263 ns early at worst | own check-clocks on release-1.1 | open |
| Hold buffers | < 10% of cell area | 4.28% | own check-clocks on release-1.1 | met |
| Static IR drop | <= 3% a rail | 0.083% VDD, 0.107% VSS | release-1.1 (signoff ir) | met |
| TopMetal2 unused | no shape | 0 shapes | own check-physical on release-1.1 | met |
| Slew, capacitance, fanout | Liberty's | 0 misses | release-1.1 (signoff electrical) | met |
| Antennas | no violation | 0 nets | release-1.1 (signoff antenna) | met |
| LVS | no open, short or port miss | passes | release-1.1 (signoff lvs) | met |
| DRC | no marker, main and extra rules | 0 markers, main and extra rules (3 of 3 items, 4,228 s); density not run | release-1.1 (signoff drc) | met |
| Release latency | <= 5 core cycles | 4 cycles | release-1.1 (signoff bench, goals) | met |
| Codeword recovery, 48 erasures | <= 24,000 / LANES cycles | 7,939 at LANES 2 (limit 12,000) | release-1.1 (signoff goals) | met |
| Outline | die at most 10,595,800 um2 | 10,595,800 um2 | release-1.1 (signoff goals) | met |
| Starting utilization | 52% | 52.73% placed, 55.19% routed | release-1.1 | met |
| Placed cells | about 32,000 (estimate) | 66,937 placed, 1,048 of them tie cells | release-1.1 | over the estimate |
| Coverage | 90% lines and branches | 96.5% of lines, 95.8% of branches | release-1.1 (signoff coverage) | met |
| Mutants | as the command sets | both bars met; survivors 15 (test outside the bench budget) and 96 (proved redundant) | release-1.1 (signoff mutants) | met |
| Scan chains | eight, one tree each | eight chains flush, 3,776 shift cycles | own check-scan on release-1.1's final netlist | met |
| Four-state reset | no unknown control output | passes | release-1.1 (make xcheck) | met |
| Interleaving by sub-channel | review finding 20 | case move passes (it failed on the RTL before commit 89c988c) | release-1.1 (signoff bench) | met |
| Views read back | equal to sign-off | 192 pin shapes, both SRAM layouts merged, 24 slack items equal to sign-off, model arcs faster at fast | own check-views on release-1.1 | met |
| Power | figure | 55.7 mW (workload, typical corner; clock tree 30.1 mW) | release-1.1 (signoff power) | recorded |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks that the committed cases equal a fresh generation,
runs `signoff run --only lock,design,bench,mutants,coverage`, the four-state
reset check in Icarus, the induction proofs of the two redundant mutants, the
flow through placement with its own checks, and `signoff run --early` on the
placed database. It took 11 minutes on a clean clone (commit dc32c43).

Other targets, by stage of work:

| Target | What it does |
|---|---|
| `make cases` | Regenerates tests/cases from the reference model |
| `make bench` | Runs the twelve bench runs with Verilator |
| `make xcheck` | Four-state reset check in Icarus |
| `make proofs` | Induction proofs that mutant survivors 110 and 96 change no output |
| `make synth floorplan scan pdn place` | Flow stages, each with its checkpoint in build/flow |
| `make cts groute route final gds views` | Clock tree, routing, fill, GDS and the hand-off views |
| `make eco` | Repair on extracted parasitics after routing (not in the chain, see signoff/pending) |
| `make ci-place` | Flow through placement with its checks |
| `make check-clocks` | Insertion delay, skew, skew schedule, hold buffers, utilization and TopMetal2 on the final database |
| `make check-scan` | Flushes a pattern through every scan chain of the netlist |
| `make check-views` | Reads the views back and compares them with the sign-off slack |
| `make size-report` | Cells and area by unit and by stage |
| `make image image-final` | Pictures of the placed and the final layout |
| `make integration-tables` | Rewrites the generated tables of doc/integration.rst |
| `make signoff-run` | The whole sign-off run on build/flow (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make signoff` | Every stage to GDS and views, the sign-off run, the views read back and the own checks |

A whole sign-off run includes the kit's extra DRC rules, which run on one
core and took 70 minutes of run release-1.1. The density rules are not run
for the block. They judge metal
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
