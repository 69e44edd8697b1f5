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

The routed partition (run P11), 169 x 114 um, M3 to M6 drawn by `make partition-image`: the
GMP banks (west) and interleaver banks (east) under their M5 grid, with strap pairs at every row end, the frame builder and
buffer logic in the centre channel between them. A picture of the placed cells coloured by
unit is in [runs/partition_place.rst](runs/partition_place.rst) (`make partition-picture`).

The design is **not signed off**. The RTL is frozen at commit 1c3f748 (see below). Both
levels are routed with GDS. The partition's latest full sign-off run (P11) ends SIGNOFF FAIL
on two small slew misses: 26 groups pass, among them slack in every mode, port-register skew
(27.9 ps) and its own IR drop (0.20% and 0.34% against its 0.4% share). The top was built
again on the frozen RTL and the P11 partition (T11), with clock trunks, a reset stage beside
each partition, repaired test-mode nets and hold repair in every mode. Its sign-off misses
setup by 10.7 ps on one endpoint and hold by 30 to 42 ps at the partition edges, down from
-240 and -443 ps in T9, and the IR budget of both levels now passes in func and shift
(`make check-ir`). The details of the top's sign-off, including DRC, are in
[runs/top_flow.rst](runs/top_flow.rst).

![Routed top](doc/images/fxm_top_routed.png)

The routed top (run T11), 243 x 1,028 um with the eight partitions merged from their GDS, drawn
by `make top-image`.

## RTL freeze

The RTL is frozen at commit 1c3f748, the last change to `rtl/` that stands. It gave each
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
| Partition lane register to top output | at most 4 cycles | 4 cycles (by construction) | RTL | 3ef5418 |
| Strobe register to marker register | exactly 2 cycles | 2 for all eight partitions (`make check-strobe`) | C1 | 2e5f374 |
| Partition setup at sign-off, all modes | not negative | +8.3 ps (SS) | P11 | ef125ac |
| Partition hold at sign-off, all modes | not negative | +7.5 ps (FF) | P11 | ef125ac |
| Partition port-register skew | 5% of the period (44.4 ps) | 27.9 ps, none of 807 over (P11); 64.4 ps with the old tree (P9) | P11 | ef125ac |
| Partition routing, DRC, LVS | clean | 0 router violations; sign-off routing, DRC (41 of 204 windows) and LVS pass | P11 | ef125ac |
| Partition crossings | every crossing listed and of its scheme | pass | P11 | ef125ac |
| SLVT share of cells | at most 32% | partition 25.7% routed (P11), top 18.3% routed (T11) (`make check-slvt`) | C6 | 8144504 |
| Partition size | about 26,000 cells | 27,560 placed with port buffers, 32,653 routed with its hold buffers | P11 | ef125ac |
| Top's own size | about 19,000 cells | 18,940 synthesized (T1); 26,375 placed with scan and port buffers, 35,921 routed with its hold and repair buffers (T11) | T1, T11 | f89587c, 8144504 |
| Static IR drop, partition share | 0.4% at the workload's power | 0.20% VDD, 0.34% VSS in func (P11); 1.84% VDD with the old grid (P10), 0.38% VDD in shift (I5) | P11, P10, I5 | ef125ac, f0760e2, 4afba5a |
| Static IR drop, both levels and modes | 3% at 1.25 times power | func 1.34% VDD, 1.75% VSS; shift 0.47% VDD, 0.71% VSS (`make check-ir` PASS, P11 partition under the T11 top) | I8 | 8144504 |
| Scan chains per partition | 16, equal within one flop | 16 chains of 275 and 276 flops, shifted on the routed netlist (`make check-scan-partition`) | C2 | 05d983c |
| Scan chains of the top | 16 through-chains and 8 own chains | all 24 shifted with load, capture and unload bursts on the routed P11 partition and the routed T11 top (`make check-scan-top`) | C6 | 8144504 |
| Flat timing across the hierarchy | not negative | -48.6 ps setup (func, SS, `cli6_valid` into the client clock gate of `u_part6`), -49.8 ps hold (shift, FF, inside `u_part2`) on T11 and P11, with the top's false paths at the partitions' `scan_in` and `rst_n` pins set again through the linked netlist's hierarchical pins (pending); -127.0 ps setup before that (C6) | C7 | f1e52ec |
| Top timing | not negative | -10.7 ps setup (one endpoint, func, SS), -41.6 ps hold (shift, FF) at sign-off (pending); +13.5 / +3.3 ps at global route | T11 | 8144504 |
| Sign-off of both levels | SIGNOFF PASS | partition SIGNOFF FAIL, 26 groups pass, failed: clocks (one pin 61.0 ps slew against 60) and electrical (six pins up to 329.5 ps against 320) (P11); top, in parts: 23 groups pass (LVS on the GDS written again), mutants pass in B2, failed: slack (hold -41.6 ps), open: clocks (port skew 57.1 ps), electrical (57 pins) and DRC (run on the first GDS) (T11) | P11, T11 | ef125ac, 8144504 |

The runs are recorded in [runs/](runs/README.rst). CI (`.ci/run`) passed on a clean checkout of
1ea072d with an empty home folder in 24 minutes on five of the 15 cores, beside the top's
routing (17.5 minutes on all 15 at cb29a2c, against an aim of 20), with coverage among its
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
the IR budget per mode and the negative cases of each. It has not yet run to its end from a
clean checkout: the flow of both levels alone takes about five hours (the top's detailed
routing two to three of them), and the runs were taken stage by stage instead.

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
