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

The picture is the placed layout of run place-03: the north row RB0, RB1,
TI0, TI1, the south row RB2, TI2, TI3, and FS0 over FS1 at the west end of
the channel.

**Status: not signed off.** The design is placed and core_clk meets setup at placement; the clock
tree, routing and GDS are not done yet. The table
below gives every target against its measured figure.

## Targets

Each figure names the run that made it. `signoff` is the sign-off command
installed on the machine; only its SIGNOFF PASS counts as signed off.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at the slow corner, core_clk 11.625 ns | WNS >= 0 | +0.19 ns at placement | place-03, fd692db | met at placement, open after routing |
| Setup at the slow corner, net_clk 8.0 ns | WNS >= 0 | -0.20 ns at placement (8 endpoints) | place-03, fd692db | open |
| Hold at the fast corner | WNS >= 0 | not measured (no clock tree) | | open |
| Setup uncertainty 3%, hold 50 ps, OCV 5% | in the SDC | sdc check passes | signoff --early on place-02 | closed at placement |
| EDI and return stream budget | 3.6 ns in and out | 3.6 ns in the SDC | signoff --early | closed at placement |
| CIF budget | 4.6 ns, 40% | 4.65 ns in the SDC | signoff --early | closed at placement |
| 1PPS input delay | 30 ns | 30 ns in the SDC | signoff --early | closed at placement |
| Insertion delay | <= 2.7 ns | not measured | | open |
| Skew outside the schedule | <= 0.6 ns | not measured | | open |
| Skew schedule groups | within 150 ps | not measured | | open |
| Hold buffers | < 10% of cell area | not measured | | open |
| Static IR drop | <= 3% a rail | 1.01% (VSS), estimate at placement with default activity | place-01 | open |
| Release latency | <= 5 core cycles | 4 cycles | signoff bench, run bench2, commit 46537a5 | closed in RTL |
| Codeword recovery, 48 erasures | <= 24,000 / LANES cycles | 7,913 cycles at LANES 2 (limit 12,000) | signoff bench, run bench2 | closed in RTL |
| Starting utilization | 52% | 51.97% at the floorplan | place-01 | closed |
| Placed cells | about 32,000 (estimate) | 67,686 | place-03, fd692db | over the estimate |
| Coverage | 90% lines and branches | passes | signoff coverage, run mut1 | closed |
| Mutants | 26 of 30, 14 of 20 | not judged yet | | open |
| DRC, LVS, antennas | no marker | not run (no GDS) | | open |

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
