# Chachalaca-FXM

Chachalaca-FXM is the FlexO/ZR frame adapter and FEC-lane mapper of a 1.6T coherent DSP. Eight
identical partitions each take one 200G client (Ethernet as 66-bit blocks, or ODU words),
transcode it to 257-bit units, map it by GMP into two 100G FlexO instances with markers and
overhead, and interleave the two into one 200-bit lane word a cycle with the FEC parity
columns left as gaps. The top aligns the partitions with a multiframe strobe, configures them
over a register ring and switches their lanes onto eight encoders in 1.6T, 800G and 400G line
modes. It is built in ASAP7 at 1.125 GHz, with four 64x256 SRAMs in each partition, full scan
with staggered shift phases and a march BIST.

![Routed partition](doc/images/fxm_partition_routed.png)

The routed partition after its ECO (run P14, the layout of P13 built again, and again in M1), 169 x 114 um, M3 to M6 drawn by `make partition-image`: the
GMP banks (west) and interleaver banks (east) under their M5 grid, with strap pairs at every row end, the frame builder and
buffer logic in the centre channel between them. A picture of the placed cells coloured by
unit is in [runs/partition_place.rst](runs/partition_place.rst) (`make partition-picture`).

The design is **not signed off**. The RTL changed once after the freeze at commit 1c3f748, at
commit 59e010c, for three faults that the runs below had shown (the capture race of the scan
enable, GID after a core reset, and the crossing into `u_part0`'s scan inputs), and both levels
are being built again from it: the partition of run P15 passed slack in every mode, routing,
LVS, DRC, power and drop but read SIGNOFF FAIL on four items whose fixes are committed or
listed in `signoff/pending`, and the top of run T16 was built to GDS on it (+18.4 ps setup,
+9.7 ps hold in its own final report) with flat timing passing every shift run. The figures in
the rest of this section and in the table are those of the frozen RTL unless a row names P15
or T16. `make
signoff` rebuilt both levels to GDS from an empty build folder on a clean clone and ran every
sign-off step in one go, in 4 hours 10 minutes (run M3, commit b80cfa7,
[runs/make_signoff.rst](runs/make_signoff.rst)). The partition ends SIGNOFF PASS with 28
groups passing, figure for figure as in P13, P14 and M1: slack in every mode (+21.4 ps setup,
+7.5 ps hold), port-register skew (40.3 ps), its own IR drop (0.20% and 0.34% against its
0.4% share). The top ends SIGNOFF OPEN with 27 groups passing: setup (+8.8 ps) and hold
(+9.6 ps) in every mode and corner, port-register skew (36.9 ps), slew (no pin over 320 ps,
worst 302.7 ps, since its global routes now cross the partitions on M7, run T15), routing,
LVS, power, IR drop and mutants. In `make signoff` itself the top read SIGNOFF FAIL on two
stale entries, the pending slew row of M1 and M1's recorded wire length; the figures above are
from its sign-off run again on M3's build with the row taken out and `--record`. One item
stays open at the top: the DRC row on the SRAM pins' via pads (a 'tool:' row: the command
counts 9,518 M4.W.3 markers there, and the project's `make check-drc-sram-pins` finds every one
on an SRAM pin). Flat timing across the hierarchy still fails in four of nine runs (-55.2 ps
setup, -70.3 ps hold), so `make signoff` exits non-zero. The details of the top's runs are in
[runs/top_flow.rst](runs/top_flow.rst).

![Routed top](doc/images/fxm_top_routed.png)

The routed top of M3 after its ECO rounds and swap stage, 243 x 1,028 um with the eight
partitions merged from their GDS, drawn by `make top-image`.

## RTL freeze

The RTL was frozen at commit 1c3f748 and changed once after it, at commit 59e010c
(specification, Changes after the freeze): `scan_en_int` and the clock selects now change on
the falling test edge, the core side of the GID handshake is cleared by the ring reset only,
and each through-chain head register leaves through a lockup latch. Before that change, the
RTL stood at commit 1c3f748. It gave each
partition a third reset stage beside its `rst_n` pin (first tried in T7 at commit 205fb0f). The
partition's RTL has not changed since the first freeze at commit 3ef5418, so the partition runs
P7 to P11 stand on the frozen RTL. The top runs T3 to T10 and the own checks C2 to C5 were made
on 3ef5418, and the top's build T11 is the first on 1c3f748. The outlines of both levels are
derived from the frozen synthesis (runs F1 and F2) in the specification's floorplan section.
The bench's own coverage of the frozen RTL is 99.7% of lines and 99.0% of branches (sign-off
`coverage`, also run by CI).

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lane throughput, slowest partition | at least 225 Gb/s | 225.0 Gb/s | bench `test=workload` (B1, P8) | 3ef5418, 05d983c |
| Buffer read to lane register | at most 137 cycles (D = 64) | 123 cycles | bench `test=workload` (B1, P8) | 3ef5418, 05d983c |
| Partition lane register to top output | at most 4 cycles | 4 cycles, measured by the bench (`FIGURE lane_to_output_cycles`) on RTL and the synthesized netlists | P15 sign-off bench and gate-level runs | 59e010c |
| Shift skew between a partition's `clk` and `clk_ring` | at most 100 ps, as the partition's constraints take | 94.1 ps at SS (`u_part6`), 59.1 ps at FF (`make check-shift-skew`, clock-tree database) | T16 | 59e010c |
| Partition die area | at most 19,280 um2 (frozen outline) | 19,282.7 um2 (floorplan fixed to the frozen core since, not yet rebuilt) | P15 | 673673c |
| Strobe register to marker register | exactly 2 cycles | 2 for all eight partitions (`make check-strobe`) | C1 | 2e5f374 |
| Partition setup at sign-off, all modes | not negative | +21.4 ps (SS); +8.3 ps before the slew ECO (P11) | P13, P14, M1 | 023d292, 2f52fa4, 250b11e |
| Partition hold at sign-off, all modes | not negative | +7.5 ps (FF) | P13, P14, M1 | 023d292, 2f52fa4, 250b11e |
| Partition port-register skew | 5% of the period (44.4 ps) | 28.0 ps at SS, 40.3 ps at FF (P13); 64.4 ps with the old tree (P9) | P13 | 023d292 |
| Partition routing, DRC, LVS | clean | 0 router violations; sign-off routing, DRC (41 of 204 windows) and LVS pass | P13 | 023d292 |
| Partition crossings | every crossing listed and of its scheme | pass | P13 | 023d292 |
| SLVT share of cells | at most 32% | partition 25.70%, top 16.54% of 39,896 cells, final netlists (`make check-slvt`) | M3 | b80cfa7 |
| Partition size | about 26,000 cells | 27,560 placed with port buffers, 32,654 routed with its hold buffers and slew ECO | P13 | 023d292 |
| Top's own size | about 19,000 cells | 18,940 synthesized (T1); 26,375 placed with scan and port buffers, 35,921 routed (T11, again in M1), 39,192 after the ECO rounds (M1); 35,672 at global route and 39,896 final (M3) | T1, T11, M1, M3 | f89587c, 8144504, 250b11e, b80cfa7 |
| Static IR drop, partition share | 0.4% at the workload's power | 0.20% VDD, 0.34% VSS in func (P13, as P11); 1.84% VDD with the old grid (P10), 0.38% VDD in shift (I5) | P13, P10, I5 | 023d292, f0760e2, 4afba5a |
| Static IR drop, both levels and modes | 3% at 1.25 times power | func 1.34% VDD, 1.74% VSS; shift 0.37% VDD, 0.50% VSS (`make check-ir` PASS) | M3 | b80cfa7 |
| Scan chains per partition | 16, equal within one flop | 16 chains of 275 and 276 flops, shifted on the routed netlist (`make check-scan-partition`) | C2, M1 | 05d983c, 250b11e |
| Scan chains of the top | 16 through-chains and 8 own chains | all 24 shifted with load, capture and unload bursts on the final netlists of both levels, 54,576 unloaded bits compared (`make check-scan-top`) | M1 | 250b11e |
| Flat timing across the hierarchy, changed RTL | not negative | 5 of 9 runs pass, every shift run among them; -43.8 ps setup (func SS, ring reset into the GID synchronizers), -152.9 ps setup (capture SS, scan enable into the ring flops), -2.5 ps hold (FF, ring node of `u_part3` into `u_part4`) (pending) | T16, P15 | 59e010c |
| Flat timing across the hierarchy | not negative | -55.2 ps setup (func, SS, the partitions' client clock-gate enables), -70.3 ps hold (shift, FF, inside the ring nodes between the core and ring trees), -42.8 ps hold at scan_out[15] (shift, FF); func at TT and FF and capture pass (pending) | M3 | b80cfa7 |
| Top timing | not negative | +8.8 ps setup (func, SS, after ten SLVT swaps of the swap stage; -14.9 ps before it), +9.6 ps hold (FF), every mode; port-register skew 36.9 ps against 44.4 ps; no pin over the 320 ps slew limit (worst 302.7 ps) | M3 | b80cfa7 |
| Sign-off of both levels | SIGNOFF PASS | partition SIGNOFF PASS, 28 groups (P13, P14, M1, M3); top SIGNOFF OPEN: 27 groups pass, among them slack, clocks, electrical, LVS, routing, IR, power and mutants; open: DRC (tool row, 9,518 M4.W.3 markers all on SRAM pins) | M3 | b80cfa7, 9a2f432 |

The runs are recorded in [runs/](runs/README.rst). CI (`.ci/run`) passed on a clean checkout of
47264a8 with an empty home folder in 10.9 minutes on twelve of the 15 cores (and on 849bd7e in
9.0 minutes on five, beside the partition's flow), against an aim of 20, with coverage among its
sign-off groups (99.71% of lines, 99.01% of branches). On the frozen RTL
(run B2), the partition's draw caught 28 of 30 over all modules and 18 of 20 in control logic,
and the top's 28 of 30 and 20 of 20, after new bench checks for bridged SRAM cells, the GID
after a core reset and a BIST start behind a stop. The survivors left are listed with their
reasons in [runs/bench_mutants.rst](runs/bench_mutants.rst): four that make no difference at the
ports that the specification defines, and three in the test clocks and a clock gate's test
enable, which no port shows in RTL (`make test`
catches the two in the test clocks on scratch copies).
Every miss that is known stands in `signoff/pending` with its figure.

## What is needed

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`, default `/opt/orfs/flow`),
  OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make
  and Python 3.

## Use

```
make test                                   # own checks: X check, test clocks, their faults
signoff run signoff/fxm_top.toml --only lock,design,bench --out build/signoff_bench
make partition-views NUM_CORES=8            # partition from RTL to GDS and hand-off views
make top-final                              # top from RTL to GDS and hand-off views
make signoff                                # both levels rebuilt, then every sign-off run and own check
.ci/run                                     # what CI runs on every landing
```

`make test` is the test command: it runs a four-state Icarus simulation of the top in which
no control output may be unknown after each reset and the conditions behind the top's false
paths hold, a directed test of the phase generator and clock muxes (design review DR-1 and
the second review's first case), and shows each of them failing on a deliberately broken
copy of the RTL. `make signoff` collects the verdict of every sign-off run and own check in
`build/signoff/verdicts.txt`; its own checks are the floorplan checks of both levels, the
scan shift simulations of both levels, flat timing in sta, the SLVT share, the strobe path,
the IR budget per mode, the top's M4.W.3 markers on the SRAM pins and the negative cases of
each. The command's DRC item of the top stays open as a `tool:` row in `signoff/pending`,
because at the top it counts markers on the SRAMs' own M4 pins nested in the partition's GDS,
and `make check-drc-sram-pins` stands in for it. `make signoff` ran to its end from a clean
checkout once, in 4 hours 10 minutes (run M3, on the frozen RTL), and exited non-zero on flat
timing; it has not run since the change after the freeze.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the SRAM's behavioural model |
| `tb/` | self-checking top-level testbench |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and the flow's own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and the open-item list |
| `tests/` | own checks and their cases |
| `runs/` | run table and records |
