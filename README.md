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

The routed top of run M12, 243 x 1,028 um, with the eight partitions merged from their GDS
(`make top-image`). Pictures of the partition are in [doc/images](doc/images) and
[runs/partition_place.rst](runs/partition_place.rst).

## Status: not signed off, SIGNOFF OPEN at the top on a 'tool:' row (run M12)

Release 1.1 (commit 9a849ee, run M9, [runs/release_1.1.rst](runs/release_1.1.rst)) had three
faults of the ring node and the client path and two weakened hand-off items, which the RTL,
constraints, flow and bench now mend (design review FR-3 to FR-5, the top's timing view of
each mode, the partition's scan_en budget); commit 5d15554 clears both sides of the CM
handshake with the ring reset alone, so that a core reset of any length can neither make nor
cut a toggle. Both levels were built once from that RTL by run M12
([runs/make_signoff.rst](runs/make_signoff.rst)): `make signoff` on a clean clone of commit
732d597 from 21:05 UTC on 2026-12-24, which ran to its end in 4 hours 41 minutes with every own
check passing and exited with status 0. Later commits change records and documents only.

- `fxm_partition`: **SIGNOFF PASS** (27 groups; 28 with `--release`). Setup +21.8 ps (func,
  SS), hold +9.8 ps (FF), 34.88 mW, die 19,276.6 um2.
- `fxm_top`: SIGNOFF OPEN (26 groups pass), not signed off. Every mode and corner meets timing
  (setup +17.1 ps at func SS, hold +18.0 ps at FF), routing is clean, and no pin is over the
  0.32 ns slew limit (0.2836 ns at worst). drc is open on its 'tool:' row alone (9,422 M4.W.3
  markers, all on the SRAMs' own M4 pins, which `make check-drc-sram-pins` checks in its
  place). The top's `--release` run on the same build passed 27 groups and failed drc alone,
  since the release bars leave its 'tool:' row no room to stay open.
- `make test-cm-node` fails on release 1.1's RTL (120 failures) and on the RTL before commit
  5d15554 (33), and passes on it. The bench run `test=odu_stop` fails on release 1.1's RTL with
  28 misses and passes on the change, and `make test-cm-crossing` fails there on all eight ring
  nodes. The top's view check fails on release 1.1's functional-only views in shift and capture
  (`make check-view-timing-fault`).
- Own checks: 19 of 19 pass, among them flat timing (9 of 9 runs, func SS +17.1 ps), the shift
  skew (at most 51.6 ps at SS), the drop per mode and the view checks.

## RTL freeze

The RTL was frozen at commit 1c3f748 and changed once after it, at commit 59e010c
(specification, Changes after the freeze): `scan_en_int` and the clock selects change on the
falling test edge, the core side of the GID handshake is cleared by the ring reset only, and
each through-chain head register leaves through a lockup latch. Release 1.0 is built from that
RTL. A second change after release 1.1, at commits 4de0ded and 5d15554, mends design review FR-3
to FR-5 (specification, Changes after the freeze); M10 and M11 are built from 4de0ded, M12 from
both. The outlines of both levels are derived from the frozen synthesis (runs F1 and F2) in the
specification's floorplan section.

## Targets and results

Figures are from run M12 (commit 732d597) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput, slowest partition | at least 225 Gb/s | 225.0 Gb/s (bench `test=workload`, RTL and both levels' final netlists) | M12 sign-off bench and gatesim |
| Buffer read to lane register | at most 137 cycles (D = 64) | 123 cycles, RTL and final netlists | M12 sign-off bench and gatesim |
| Partition lane register to top output | at most 4 cycles | 4 cycles on every lane, RTL and final netlists (`FIGURE lane_to_output_cycles`, `make check-bist-netlist`) | M12 |
| Strobe register to marker register | exactly 2 cycles | 2 cycles to all eight marker registers on the final netlist (`make check-strobe`) | M12 |
| Shift skew between a partition's `clk` and `clk_ring` | at most 100 ps, as the partition's constraints take | at most 51.6 ps at SS (`u_part2`), all 24 partition and corner pairs passing (`make check-shift-skew`, final layout) | M12 |
| Partition die area | at most 19,280 um2 (frozen outline) | 19,276.6 um2 | M12 |
| Top die area | at most 251,420 um2 | 250,211 um2 | M12 |
| Partition timing, every mode and corner | not negative | setup +21.8 ps (func SS), hold +9.8 ps (FF); shift setup +268.3 ps at SS on the scan_en budget of 3,825 ps | M12 |
| Top timing, every mode and corner | not negative | setup +17.1 ps (func SS), hold +18.0 ps (FF, every mode) | M12 |
| Flat timing across the hierarchy, 9 runs | not negative | 9 of 9 runs pass; worst setup +17.1 ps (func SS), worst hold +7.2 ps (capture FF); every `scan_en_int` path met (setup at least +843.0 ps, hold at least +38.3 ps) | M12 |
| SLVT share of cells | at most 32% | partition 24.08% of 34,912 cells, top 14.40% of 39,889 (`make check-slvt`) | M12 |
| Partition size | about 26,000 cells | 29,166 synthesized, 34,912 in the final netlist | M12 |
| Top's own size | about 19,000 cells | 22,175 synthesized leaf cells, 39,889 in the final layout ([runs/top_added_cells.rst](runs/top_added_cells.rst)) | M12 |
| Static IR drop | 3% at 1.25 times power; partition share 0.4% and top 2.0% at the workload's power | both levels at 1.25 times: func 1.26% VDD, 1.66% VSS; shift 0.28% VDD, 0.33% VSS (`make check-ir` PASS, [runs/ir_modes.rst](runs/ir_modes.rst) holds M9's record) | M12 |
| Scan chains | 16 per partition, 24 at the top | 16 chains of 275 and 276 flops per partition and all 24 top chains shifted with load, capture and unload bursts on the final netlists, read from [runs/scan_description.json](runs/scan_description.json) (`make check-scan-partition`, `make check-scan-top`) | M12 |
| BIST | every bank, all eight partitions | clean on the final netlists of both levels, and a stuck cell in each of the four banks reported on its own bank (`make check-bist-netlist`) | M12 |
| Sign-off of both levels | SIGNOFF PASS | partition SIGNOFF PASS (28 with `--release`); top SIGNOFF OPEN, 26 groups passing, drc open on its 'tool:' row alone (9,422 M4.W.3 markers on the SRAM pins) | M12 |

The runs are recorded in [runs/](runs/README.rst). CI (`.ci/run`) passed on a clean checkout
of 732d597 with an empty home folder in 10.6 minutes, beside M12's partition flow. The bench's
coverage is 99.72% of lines and 99.04% of branches at the top (M12). In M12's sign-off the
partition's mutant draw catches 28 of 30 over all modules and 18 of 20 in control logic, and
the top's 29 of 30 and 18 of 20. The seven survivors are listed, and three of them examined, in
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
make signoff NUM_CORES=12 RUN_NAME=M12 SIGNOFF_RECORD=--record  # the release run: both levels, every sign-off run and own check
.ci/run                                     # what CI runs on every landing
```

`make test` is the test command: it runs a four-state Icarus simulation of the top in which
no control output may be unknown after each reset and the conditions behind the top's false
paths hold, a directed test of the phase generator and clock muxes (design review DR-1 and
the second review's first case), and shows each of them failing on a deliberately broken
copy of the RTL. It also runs the bench's core-reset run `test=cm_reset` in Verilator with a
checker bound into every ring node, which fails when the held Cm changes while the ring side
may load it, and a test of one ring node under core resets of every length from 1 to 40
`clk` edges that fails on any ring-side load less than one `clk` period after the held Cm
changed (`make test-cm-node`; design review FR-5; the bench that sign-off runs may not reach
inside the design). `make signoff` collects the verdict of every sign-off run and own check in
`build/signoff/verdicts.txt`; its own checks are the floorplan checks of both levels, the
scan shift simulations of both levels, flat timing in sta, the SLVT share, the strobe path,
the IR budget per mode, the top's M4.W.3 markers on the SRAM pins and the negative cases of
each. The command's DRC item of the top stays open as a `tool:` row in `signoff/pending`,
because at the top it counts markers on the SRAMs' own M4 pins nested in the partition's GDS,
and `make check-drc-sram-pins` stands in for it. `make signoff` last ran to its end from a clean
checkout in 4 hours 41 minutes (run M12, commit 732d597) with every own check passing and exit
status 0, and is recorded in [runs/make_signoff.rst](runs/make_signoff.rst).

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
