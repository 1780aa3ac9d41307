# Vigor-MFE

Vigor-MFE is the EDI-to-CIF front end of a DAB/DAB+ SFN exciter chip. It
takes EDI packets from the chip's Ethernet MAC on an 8-bit AXI4-Stream,
rebuilds protected AF packets by RS(255,207) erasure decoding, holds each ETI
frame until its timestamp plus the network delay, codes it (energy dispersal,
K=7 convolutional code, EEP puncturing, time interleaving) and sends the CIF
to the OFDM modulator on a 32-bit valid/ready port. It is one flat block in
IHP SG13G2 at 86.016 MHz with nine SRAM macros, four clocks and two modes
(func, shift), with full scan and clock gating.

![Placed layout](runs/placed.png)

The picture is the placed layout of run place-03 (fill cells hide the cells in a picture of the routed layout): the north row RB0, RB1,
TI0, TI1, the south row RB2, TI2, TI3, and FS0 over FS1 at the west end of
the channel.

**Status: not signed off.** The flow reaches GDS. The whole sign-off run
on the first routed layout (route1, run full1) passed 24 checks, DRC and LVS
among them. On the second layout (route2, from the committed flow) the
checks that had failed were run again (run full2): parasitics, power and ir
now pass, while electrical (slew and capacitance after routing) and removal
in the shift mode (-0.037 ns) stay open. Every open item stands in
signoff/pending.

## Targets

Each figure names the run that made it. `signoff` is the sign-off command
installed on the machine; only its SIGNOFF PASS counts as signed off. Runs
full1 (on route1) and full2 (on route2) are the command's; route1 and
route2 hold the RTL of commit 3bab3cd, and route2 the flow of commit
99447fb. The own checks ran with the flow's extracted parasitics.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, slow corner, all clocks | >= 0 | +0.184 ns | full2 (signoff slack) | met |
| Hold, fast corner, func | >= 0 | passes | full2 (signoff slack) | met |
| Hold and removal, shift | >= 0 | -0.037 ns (reset inputs) | full2 (signoff slack) | open |
| Setup uncertainty 3%, hold 50 ps, OCV 5% | in the SDC | sdc check passes | full1 (signoff sdc) | met |
| EDI and return stream budget | 3.6 ns in and out | passes | full1 (signoff sdc, clocks) | met |
| CIF budget | 4.6 ns, 40% | 4.65 ns in the SDC, passes | full1 (signoff sdc, clocks) | met |
| 1PPS input delay | 30 ns | passes | full1 (signoff sdc) | met |
| Insertion delay | <= 2.7 ns | core_clk 2.662, net_clk 1.634, ref_clk 1.160, scan_clk 2.714 ns | own check-clocks on route2 | open (scan_clk) |
| Skew outside the schedule | <= 0.6 ns | 0.428 ns (core_clk), 0.438 ns (scan_clk) | own check-clocks on route2 | met |
| Skew schedule groups | within 150 ps | macro group within 136 ps | own check-clocks on route2 | met |
| Hold buffers | < 10% of cell area | 0.10% | own check-clocks on route2 | met |
| Static IR drop | <= 3% a rail | passes | full2 (signoff ir) | met |
| TopMetal2 unused | no shape | 0 shapes | own check-physical on route2 | met |
| Slew, capacitance | Liberty's | 43 slew and 42 capacitance misses | full2 (signoff electrical) | open |
| DRC, LVS, antennas | no marker | 0, 0, 0 (extra and density rules not run) | full1 | met on route1 |
| Release latency | <= 5 core cycles | 4 cycles | full1 (signoff bench) | met |
| Codeword recovery, 48 erasures | <= 24,000 / LANES cycles | 7,939 at LANES 2 (limit 12,000) | full1 (signoff goals) | met |
| Starting utilization | 52% | 52.02% at the floorplan, 56.4% routed | place-03, full1 | met |
| Placed cells | about 32,000 (estimate) | 71,726 | full1 | over the estimate |
| Coverage | 90% lines and branches | 96.2%, 95.4% | full1 (signoff coverage) | met |
| Mutants | 26 of 30, 14 of 20 | 96.7%, 95.0% | full1 (signoff mutants) | met, two survivors listed |
| Scan chains | eight, one tree each | eight chains of 158 to 1,645 flops flush | own check-scan on the placed netlist | met at placement |
| Power | figure | 54.2 mW | full2 (signoff power) | recorded |

The hierarchy has one level, so no flat timing across levels is needed.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, checks that the committed cases equal a fresh generation,
runs `signoff run --only lock,design,bench,mutants,coverage`, the four-state
reset check in Icarus, the flow through placement with its own checks, and
`signoff run --early` on the placed database.

Other targets, by stage of work:

| Target | What it does |
|---|---|
| `make cases` | Regenerates tests/cases from the reference model |
| `make bench` | Runs the twelve bench runs with Verilator |
| `make xcheck` | Four-state reset check in Icarus |
| `make synth floorplan scan pdn place` | Flow stages, each with its checkpoint in build/flow |
| `make ci-place` | Flow through placement with its checks |
| `make check-scan` | Flushes a pattern through every scan chain of the netlist |
| `make signoff-run` | The whole sign-off run |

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
| tests/ | Reference model, generated cases, unit benches, scan shift bench, CI script |
| constraints/ | SDC for the func and shift modes, and the flow's additions |
| flow/ | Settings and one Tcl script a stage, driven by flow/flow.mk |
| signoff/ | Locked limits, sign-off configuration, open items |
| doc/ | Specification, interface, units, design review |
| runs/ | Table of runs and a record of each run that decided something |
