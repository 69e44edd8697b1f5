# Chachalaca-FXM

Chachalaca-FXM is the FlexO/ZR frame adapter and FEC-lane mapper of a 1.6T coherent DSP. Eight
identical partitions each take one 200G client (Ethernet as 66-bit blocks, or ODU words),
transcode it to 257-bit units, map it by GMP into two 100G FlexO instances with markers and
overhead, and interleave the two into one 200-bit lane word a cycle with the FEC parity
columns left as gaps. The top aligns the partitions with a multiframe strobe, configures them
over a register ring and switches their lanes onto eight encoders in 1.6T, 800G and 400G line
modes. It is built in ASAP7 at 1.125 GHz, with four 64x256 SRAMs in each partition, full scan
with staggered shift phases and a march BIST.

![Routed top](doc/images/fxm_top_routed.png)

The routed top of run M9, 243 x 1,028 um, with the eight partitions merged from their GDS
(`make top-image`). Pictures of the partition are in [doc/images](doc/images) and
[runs/partition_place.rst](runs/partition_place.rst).

## Status: release 1.1

Release 1.1 is commit 9a849ee as built by run M9, `make signoff` on a clean clone of that commit
with an empty build folder and nothing done by hand, from 15:39 to 19:53 UTC on 2026-12-23
([runs/make_signoff.rst](runs/make_signoff.rst)), recorded in
[runs/release_1.1.rst](runs/release_1.1.rst) with the hand-off views' manifest
([runs/views_manifest.rst](runs/views_manifest.rst)). The design is **not signed off**: the
top has one real routing marker.

- `fxm_partition`: **SIGNOFF PASS** in `make signoff` (27 groups) and with `--release`
  (28 groups). Setup +6.4 ps (func, SS), hold +0.8 ps (shift, FF), 34.74 mW, die 19,276.6 um2.
- `fxm_top`: SIGNOFF FAIL in `make signoff` (25 groups pass, failed drc, open routing) and
  with `--release` (26 pass, failed routing and drc). Every mode and corner meets timing
  (setup +41.4 ps at func SS, hold +9.9 ps at FF), and drop, power, LVS, clocks, electrical
  and the gate-level simulation of the final netlist pass. Routing is open on one M2 spacing
  marker of the ring reset net against `u_part3`'s east edge at (183.445, 443.961) um, which
  detailed routing left and no ECO round touches. The drc item failed on the pending row of
  M6's two M5.S.2 markers, which M9 no longer has (the row is now removed), beside the 9,422
  M4.W.3 markers on the SRAM pins of the 'tool:' row.
- Own checks: 18 of 18 pass. Flat timing passes all nine runs (func SS +33.7 ps), and the shift
  skew between a partition's `clk` and `clk_ring` ports is at most 47.6 ps at SS against the
  100 ps that the partition's shift constraints take.
- `make signoff` exited with status 2 on the top's verdict alone.

Since release 1.0 (commit 2db12cb, run M6, [runs/release_1.0.rst](runs/release_1.0.rst)) the
top's grid cuts the M5 straps out beside the partitions' pins, which cleared M6's three M5
markers; the top's tree gives each pair's ring mux its shift phase through a replica of the
pair's test mux and puts every trunk on a column and an M5 spacing rule of its own, which took
the shift skew from 153.7 ps to 47.6 ps; and the through-chains' tail registers take five
delay buffers ahead of their taps, so that they are clocked with the top's registers, which
closed the half-cycle path from `u_part7`'s end latches that scratch run S4 missed by 12.5 ps.
The remaining routing marker is a jog on M2 beside the partition's edge. Blockage strips on M2
and M3 around the partitions made routing worse on a copy of M9's build (S6, 14 violations at
east-edge M4 pins), and so did a strip on M2 alone (S7, 4), so the flow keeps M9's M6 strip
only, and the marker needs another fix.

## RTL freeze

The RTL was frozen at commit 1c3f748 and changed once after it, at commit 59e010c
(specification, Changes after the freeze): `scan_en_int` and the clock selects change on the
falling test edge, the core side of the GID handshake is cleared by the ring reset only, and
each through-chain head register leaves through a lockup latch. Release 1.0 is built from that
RTL. The outlines of both levels are derived from the frozen synthesis (runs F1 and F2) in the
specification's floorplan section.

## Targets and results

Figures are from run M9 (commit 9a849ee) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput, slowest partition | at least 225 Gb/s | 225.0 Gb/s (bench `test=workload`, RTL and both levels' final netlists) | M9 sign-off bench and gatesim |
| Buffer read to lane register | at most 137 cycles (D = 64) | 123 cycles, RTL and final netlists | M9 sign-off bench and gatesim |
| Partition lane register to top output | at most 4 cycles | 4 cycles on every lane, RTL and final netlists (`FIGURE lane_to_output_cycles`, `make check-bist-netlist`) | M9 |
| Strobe register to marker register | exactly 2 cycles | 2 cycles to all eight marker registers on the final netlist (`make check-strobe`) | M9 |
| Shift skew between a partition's `clk` and `clk_ring` | at most 100 ps, as the partition's constraints take | at most 47.6 ps at SS (`u_part2`), all 24 partition and corner pairs passing (`make check-shift-skew`, final layout); 153.7 ps in M6 before the tree change | M9 |
| Partition die area | at most 19,280 um2 (frozen outline) | 19,276.6 um2 | M9 |
| Top die area | at most 251,420 um2 | 250,211 um2 | M9 |
| Partition timing, every mode and corner | not negative | setup +6.4 ps (func SS, `cli_ready` from `rst_n`), hold +0.8 ps (shift FF, `scan_en` into a ring-node synchronizer's SE) | M9 |
| Top timing, every mode and corner | not negative | setup +41.4 ps (func SS), hold +9.9 ps (FF, every mode) | M9 |
| Flat timing across the hierarchy, 9 runs | not negative | 9 of 9 runs pass; worst setup +33.7 ps (func SS), worst hold +7.4 ps (capture FF); every `scan_en_int` path met | M9 |
| SLVT share of cells | at most 32% | partition 25.28% of 33,337 cells, top 15.48% of 41,783 (`make check-slvt`) | M9 |
| Partition size | about 26,000 cells | 29,150 synthesized, 33,337 placed and routed | M9 |
| Top's own size | about 19,000 cells | 22,229 synthesized leaf cells, 41,783 in the final layout with 9,404 hold buffers ([runs/top_added_cells.rst](runs/top_added_cells.rst)) | M9 |
| Static IR drop | 3% at 1.25 times power; partition share 0.4% and top 2.0% at the workload's power | both levels at 1.25 times: func 1.29% VDD, 1.68% VSS; shift 0.29% VDD, 0.33% VSS; partition func 0.198% and 0.251%, top func 0.838% and 1.093% (`make check-ir` PASS, [runs/ir_modes.rst](runs/ir_modes.rst)) | M9 |
| Scan chains | 16 per partition, 24 at the top | 16 chains of 275 and 276 flops per partition and all 24 top chains shifted with load, capture and unload bursts on the final netlists, read from [runs/scan_description.json](runs/scan_description.json) (`make check-scan-partition`, `make check-scan-top`) | M9 |
| BIST | every bank, all eight partitions | clean on the final netlists of both levels, and a stuck cell in each of the four banks reported on its own bank (`make check-bist-netlist`) | M9 |
| Sign-off of both levels | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL (drc, on a stale pending row; routing open on one marker) in `make signoff`, SIGNOFF FAIL with `--release` (routing, drc) | M9 |

The runs are recorded in [runs/](runs/README.rst). CI (`.ci/run`) passed on a clean checkout
of b214232 with an empty home folder in 9.3 minutes on the 15 cores, of 9e54f7c in 12.7 minutes
beside a 14-thread detailed routing run, and of a848318 in 6.6 minutes. The bench's coverage is 99.71% of lines and 99.01% of branches at the
top (M9). In M9's sign-off, on the current bench, whose shift run checks the lane ports during
shift, the partition's mutant draw catches 28 of 30 over all modules and 18 of 20 in control
logic, and the top's 29 of 30 and 18 of 20. The seven survivors are listed with their reasons in
[runs/bench_mutants.rst](runs/bench_mutants.rst).
Every miss that is known stands in `signoff/pending` with its figure.

## What is needed

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`, default `/opt/orfs/flow`),
  OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make
  and Python 3.

## Use

```
make test                                   # own checks: X check, test clocks, CM crossing, their faults
signoff run signoff/fxm_top.toml --only lock,design,bench --out build/signoff_bench
make partition-views NUM_CORES=12           # partition from RTL to GDS and hand-off views
make top-final                              # top from RTL to GDS and hand-off views
make signoff NUM_CORES=12 RUN_NAME=M9 SIGNOFF_RECORD=--record   # the release run: both levels, every sign-off run and own check
.ci/run                                     # what CI runs on every landing
```

`make test` is the test command: it runs a four-state Icarus simulation of the top in which
no control output may be unknown after each reset and the conditions behind the top's false
paths hold, a directed test of the phase generator and clock muxes (design review DR-1 and
the second review's first case), and shows each of them failing on a deliberately broken
copy of the RTL. It also runs the bench's core-reset run `test=cm_reset` in Verilator with a
checker bound into every ring node, which fails when the held Cm changes while the ring side
may load it (design review FR-5; the bench that sign-off runs may not reach inside the
design). `make signoff` collects the verdict of every sign-off run and own check in
`build/signoff/verdicts.txt`; its own checks are the floorplan checks of both levels, the
scan shift simulations of both levels, flat timing in sta, the SLVT share, the strobe path,
the IR budget per mode, the top's M4.W.3 markers on the SRAM pins and the negative cases of
each. The command's DRC item of the top stays open as a `tool:` row in `signoff/pending`,
because at the top it counts markers on the SRAMs' own M4 pins nested in the partition's GDS,
and `make check-drc-sram-pins` stands in for it. `make signoff` ran to its end from a clean
checkout in 4 hours 13 minutes (run M9), with every own check passing, and exited with status 2
on the top's verdict.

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
