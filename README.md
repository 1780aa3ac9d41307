# Vigor-MFE

Vigor-MFE is the EDI-to-CIF front end of a DAB/DAB+ SFN exciter chip. It
takes EDI packets from the chip's Ethernet MAC on an 8-bit AXI4-Stream,
rebuilds protected AF packets by RS(255,207) erasure decoding, holds each ETI
frame until its timestamp plus the network delay, codes it (energy dispersal,
K=7 convolutional code, EEP puncturing, time interleaving by sub-channel) and
sends the CIF to the OFDM modulator on a 32-bit valid/ready port. It is one
flat block in IHP SG13G2 at 86.016 MHz with nine SRAM macros, four clocks and
two modes (func, shift), with full scan and clock gating.

![Routed layout of release 1.0](runs/final.png)

The picture is the routed layout of run release-1.0 without its fill cells:
the north row RB0, RB1, TI0, TI1, the south row RB2, TI2, TI3, the fragment
stores FS0 over FS1 in the channel, and the net domain fenced beside the
west pins.

**Status: not signed off.** Release 1.0 (commit 309b4d1) is one
`make signoff` from an empty build folder. The clone started at commit
641986e and was moved forward twice during the run, each time before the
stage that the new commits touched: the final stage's antenna report
(ad99c17) and the pending rows (309b4d1); runs/release-1.0.rst gives the
details. The sign-off command's verdict was SIGNOFF FAIL: 25 checks passed,
slack and clocks are open (all their misses are on the pending list), and
antenna failed only on a pending row that no longer applied. That row had been
written from runs route5 and route6, where one antenna net was left; the
release layout had none, and the command fails a row under which nothing
fails. With the row removed, antenna passes on the same layout (run
release-1.0a, `--only antenna`). So the release layout stands open, not
signed off, on the misses listed below.

## Release 1.0

| Item | Value |
|---|---|
| Commit | 309b4d1 (RTL of commit 89c988c, interleaving by sub-channel) |
| Run | release-1.0, `make signoff SIGNOFF_FLAGS=--record` from an empty build folder, record runs/release-1.0.rst |
| Verdict | SIGNOFF FAIL (antenna on a stale pending row; slack and clocks open) |
| Checks passed | 25: design, size, structure, placement, bench, crossings, grid, equiv, parasitics, electrical, corners, macros, coverage, constrained, sdc, exceptions, gatesim, power, routing, ir, mutants, lvs, rtl, drc, goals |
| Open or failed | slack, clocks (open); antenna (failed on the stale row); lock, frozen, rebuilt, levels, faults, record not applicable |
| `signoff run --release` | not run, since the verdict is not SIGNOFF PASS |

Every open item stands in signoff/pending with its figure. The misses, each
with what limits it:

- Setup -0.988 ns at the slow corner, 9 core_clk endpoints in the TAG
  decoder's duplicate scan. The flow read -0.114 ns on the same layout: the
  sign-off extraction carries 12% more capacitance at the slow corner, and
  the path runs through sg13g2_buf_1 fanout chains. Run route7 took the
  factor into the flow and barred sg13g2_buf_1, and came within 0.04 ns at
  global route; it was not routed or committed.
- Hold -0.071 ns at the fast corner on the 1PPS input (pps to
  u_local_time.pps_sample). The flow saw it too and its hold repair left it.
- Clock slew 222 ps against 150 ps at the typical corner on 8 register clock
  pins far from their leaf buffer.
- Own checks: scan_clk insertion 2.769 ns (limit 2.7), core_clk and
  scan_clk skew 0.646 ns (limit 0.6), and the macro group 0.233 ns early at
  worst (tolerance 0.15). core_clk's ungated registers hang on a register
  tree below the leaves of the clock gates' tree, two die-wide trees deep;
  the flow lifts them one level, which brought core_clk to 2.683 ns.
- The ECO stage reroutes only what it touches and opens no net, but still
  stops on one short and two antenna nets, so it is not in the chain.
- UEP profiles are not coded, since the profile table of ETSI EN 300 401
  is not on this machine. Mutant survivor 15 is killed by a bench run of
  223 s that the bench budget leaves out.

## RTL freeze and outline

The RTL was frozen at commit 3bab3cd and the outline fixed from its placed
area at 52% utilization. One change followed, with review finding 20 as its
reason: the time interleaver delays each sub-channel on its own (commit
89c988c, reviewed before the RTL, findings 23 to 31). It added 5.4% of
synthesized cell area, and the placed utilization went from 52.04% to 52.40%
on the same outline.

| Item | Value |
|---|---|
| Die | 3,987.36 x 2,657.34 um (10,595,800 um2, the outline goal) |
| Core | 3,917.28 x 2,581.74 um |
| Placed utilization | 52.40% (release-1.0) |
| Placed cells | 66,850 (release-1.0), 1,048 of them tie cells |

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
| Setup, slow corner | >= 0 | -0.988 ns, 9 core_clk endpoints (u_tag_decoder.scan_slot to duplicate); net_clk, ref_clk and shift meet | release-1.0 (signoff slack) | open |
| Hold, fast corner | >= 0 | -0.071 ns, one func endpoint (pps to u_local_time.pps_sample); shift meets | release-1.0 (signoff slack) | open |
| Recovery and removal | >= 0 | met in both modes | release-1.0 (signoff slack) | met |
| Setup uncertainty 3%, hold 50 ps, OCV 5% | in the SDC | sdc check passes | release-1.0 (signoff sdc) | met |
| EDI and return stream budget | 3.6 ns in and out | in the SDC; net_clk port-register skew within 0.5 ns | release-1.0 (signoff sdc, clocks) | met |
| CIF budget | 4.6 ns, 40% | in the SDC | release-1.0 (signoff sdc, clocks) | met |
| 1PPS input delay | 30 ns | in the SDC | release-1.0 (signoff sdc) | met |
| Clock slew | Liberty's and 150 ps at the typical corner | 222 ps on 8 of 12,294 register clock pins | release-1.0 (signoff clocks) | open |
| Insertion delay | <= 2.7 ns | core_clk 2.683, net_clk 1.095, ref_clk 1.264, scan_clk 2.769 ns | own check-clocks on release-1.0 | open (scan_clk) |
| Skew outside the schedule | <= 0.6 ns | core_clk 0.646, net_clk 0.155, ref_clk 0.065, scan_clk 0.646 ns | own check-clocks on release-1.0 | open (core_clk, scan_clk) |
| Skew schedule groups | within 150 ps | macro group 0.233 ns early at worst | own check-clocks on release-1.0 | open |
| Hold buffers | < 10% of cell area | 4.21% | own check-clocks on release-1.0 | met |
| Static IR drop | <= 3% a rail | 0.08% VDD, 0.08% VSS | release-1.0 (signoff ir) | met |
| TopMetal2 unused | no shape | 0 shapes | own check-physical on release-1.0 | met |
| Slew, capacitance, fanout | Liberty's | 0 misses | release-1.0 (signoff electrical) | met |
| Antennas | no violation | 0 nets (the row kept from runs route5 and route6 was stale) | release-1.0 (signoff antenna) | met, see Release 1.0 |
| LVS | no open, short or port miss | passes | release-1.0 (signoff lvs) | met |
| DRC | no marker, main and extra rules | 0 markers, main and extra rules (3 of 3 items, 4,207 s); density not run | release-1.0 (signoff drc) | met |
| Release latency | <= 5 core cycles | 4 cycles | release-1.0 (signoff bench, goals) | met |
| Codeword recovery, 48 erasures | <= 24,000 / LANES cycles | 7,939 at LANES 2 (limit 12,000) | release-1.0 (signoff goals) | met |
| Outline | die at most 10,595,800 um2 | 10,595,800 um2 | release-1.0 (signoff goals) | met |
| Starting utilization | 52% | 52.40% placed, 54.75% routed | release-1.0 | met |
| Placed cells | about 32,000 (estimate) | 66,850 placed, 1,048 of them tie cells | release-1.0 | over the estimate |
| Coverage | 90% lines and branches | 96.5% of lines, 95.8% of branches | release-1.0 (signoff coverage) | met |
| Mutants | as the command sets | both bars met; survivors 15 (test outside the bench budget) and 96 (proved redundant) | release-1.0 (signoff mutants) | met |
| Scan chains | eight, one tree each | eight chains flush, 3,776 shift cycles | own check-scan on release-1.0's final netlist | met |
| Four-state reset | no unknown control output | passes | make xcheck | met |
| Interleaving by sub-channel | review finding 20 | case move passes (it failed on the RTL before commit 89c988c) | release-1.0 (signoff bench) | met |
| Views read back | equal to sign-off | 192 pin shapes, both SRAM layouts merged, 24 slack items equal to sign-off, model arcs faster at fast | own check-views on release-1.0 | met |
| Power | figure | 55.5 mW (workload, typical corner; clock tree 30.0 mW) | release-1.0 (signoff power) | recorded |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks that the committed cases equal a fresh generation,
runs `signoff run --only lock,design,bench,mutants,coverage`, the four-state
reset check in Icarus, the induction proofs of the two redundant mutants, the
flow through placement with its own checks, and `signoff run --early` on the
placed database. It took about 14 minutes on a clean clone.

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
core and took 70 minutes of run release-1.0. The density rules are not run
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
