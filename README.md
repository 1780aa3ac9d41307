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

The picture is the placed layout of run route4 (fill cells hide the cells in
a picture of the routed layout): the north row RB0, RB1, TI0, TI1, the south
row RB2, TI2, TI3, and FS0 over FS1 at the west end of the channel.

**Status: not signed off.** The flow reaches GDS and the hand-off views on
the frozen outline. The whole sign-off run on that layout (route4, run
full3) passed 27 checks, DRC and LVS among them, and electrical for the
first time. It failed on clocks (net_clk port-register skew 0.511 ns against
0.5, which had no pending row when the run started) and left slack open:
setup -0.250 ns, hold -0.067 ns and removal -0.020 ns, all on net_clk. Every
open item stands in signoff/pending.

## RTL freeze

The RTL is frozen at commit 3bab3cd. The outline was fixed from the placed
cell area of that RTL (run route2: 67,776 cells, 1,291,399 um2) and the
macros' 3,969,328 um2 at 52% utilization, as a 3:2 rectangle:

| Item | Value |
|---|---|
| Die | 3,987.36 x 2,657.34 um |
| Core | 3,917.28 x 2,581.74 um |
| Placed utilization | 52.04% (run route4) |

The outline is set in flow/settings.tcl and held by the floorplan check in
CI. A later RTL change needs a reason from a report, a review finding or a
failing test.

## Targets

Each figure names the run that made it. `signoff` is the sign-off command
installed on the machine; only its SIGNOFF PASS counts as signed off. Run
full3 is the command's on layout route4 (RTL of commit 3bab3cd, flow of
commit b182995). The own checks ran with the flow's extracted parasitics.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, slow corner | >= 0 | -0.250 ns (23 net_clk endpoints); core_clk, ref_clk and shift meet | full3 (signoff slack) | open |
| Hold, fast corner | >= 0 | -0.026 ns func, -0.067 ns shift (net_clk ports and registers) | full3 (signoff slack) | open |
| Removal, shift | >= 0 | -0.020 ns (net_rst_n) | full3 (signoff slack) | open |
| Setup uncertainty 3%, hold 50 ps, OCV 5% | in the SDC | sdc check passes | full3 (signoff sdc) | met |
| EDI and return stream budget | 3.6 ns in and out | in the SDC; port-register skew of net_clk 0.511 ns against 0.5 at the slow corner | full3 (signoff sdc, clocks) | open (port skew) |
| CIF budget | 4.6 ns, 40% | 4.65 ns in the SDC | full3 (signoff sdc, clocks) | met |
| 1PPS input delay | 30 ns | in the SDC | full3 (signoff sdc) | met |
| Insertion delay | <= 2.7 ns | core_clk 2.629, net_clk 2.017, ref_clk 1.285, scan_clk 2.821 ns | own check-clocks on route4 | open (scan_clk) |
| Skew outside the schedule | <= 0.6 ns | core_clk 0.517, ref_clk 0.111, net_clk 0.720, scan_clk 0.720 ns | own check-clocks on route4 | open (net_clk, scan_clk) |
| Skew schedule groups | within 150 ps | macro group within 75 ps | own check-clocks on route4 | met |
| Hold buffers | < 10% of cell area | 0.07% | own check-clocks on route4 | met |
| Static IR drop | <= 3% a rail | 0.16% VDD, 0.09% VSS | full3 (signoff ir) | met |
| TopMetal2 unused | no shape | 0 shapes | own check-physical on route4 | met |
| Slew, capacitance, fanout | Liberty's | 0 misses | full3 (signoff electrical) | met |
| DRC, LVS, antennas | no marker | 0, 0 opens and shorts, 0 (the kit's extra rules and density not run) | full3 | met |
| Release latency | <= 5 core cycles | 4 cycles | full3 (signoff bench) | met |
| Codeword recovery, 48 erasures | <= 24,000 / LANES cycles | 7,939 at LANES 2 (limit 12,000) | full3 (signoff goals) | met |
| Starting utilization | 52% | 52.04% placed, 53.6% routed | route4 | met |
| Placed cells | about 32,000 (estimate) | 67,904 placed, 5,833 of them tie cells | route4 | over the estimate |
| Coverage | 90% lines and branches | 96.2% lines, 95.4% branches | full3 (signoff coverage) | met |
| Mutants | as the command sets | 96.7% of all, 95.0% of control (survivors 15 and 110 listed) | full3 (signoff mutants) | met |
| Scan chains | eight, one tree each | eight chains flush, 3,574 shift cycles | own check-scan on route4's final netlist | met |
| Four-state reset | no unknown control output | passes | make xcheck | met |
| Power | figure | 54.2 mW (workload, typical corner) | full3 (signoff power) | recorded |

The hierarchy has one level, so no flat timing across levels is needed.
Every open timing item lies on net_clk: its tree grew by 0.25 ns at the
late end between the tree stage and routing (runs/route4.rst).

The ECO stage (`make eco`) repairs slew, capacitance, fanout and hold on
extracted parasitics of the routed database, but in run route3 its detailed
route left 198 nets open, mostly clock trunks. It is therefore not part of
the chain to the final database, and the post-route violations are handled
by repair margins of 60% at global route instead.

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
| `make cts groute route final gds views` | Clock tree, routing, fill, GDS and the hand-off views |
| `make eco` | Repair on extracted parasitics after routing (not in the chain to the final database, see below) |
| `make ci-place` | Flow through placement with its checks |
| `make check-clocks` | Insertion delay, skew, skew schedule, hold buffers, utilization and TopMetal2 on the final database |
| `make check-scan` | Flushes a pattern through every scan chain of the netlist |
| `make signoff-run` | The whole sign-off run on build/flow |
| `make signoff` | Every stage to GDS and views, the sign-off run and the own checks |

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
