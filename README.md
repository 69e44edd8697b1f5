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

The routed partition (run P5), 169 x 114 um, M3 to M6 drawn by `make partition-image`: the
GMP banks (west) and interleaver banks (east) under their M5 grid, the frame builder and
buffer logic in the centre channel between them. A picture of the placed cells coloured by
unit is in [runs/partition_place.rst](runs/partition_place.rst) (`make partition-picture`).

The design is **not signed off**. The partition is routed with no router violations and its
sign-off timing group has run: setup passes at both corners in every mode, hold misses by
7.5 ps at FF on three endpoints, and port-register skew is over its limit. The top has been
taken through synthesis, floorplan, power grid, a grid-only IR estimate and a first
placement on an early partition abstract; its clock tree, routing and the sign-off runs of
both levels are the next work.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lane throughput, slowest partition | at least 225 Gb/s | 225.0 Gb/s | bench `test=workload` (B1, and CI) | 3ef5418, d8329f1 |
| Buffer read to lane register | at most 137 cycles (D = 64) | 123 cycles | bench `test=workload` (B1) | 3ef5418 |
| Partition lane register to top output | at most 4 cycles | 4 cycles (by construction) | RTL | 3ef5418 |
| Strobe register to marker register | exactly 2 cycles | 2 for all eight partitions (`make check-strobe`, synthesized top and partition netlists) | C1 | 2e5f374 |
| Partition setup at SS, placed, flow SDC | WNS no worse than -44 ps | +26.9 ps | P3 | 0d9944c |
| Partition setup by mode, placed | func, shift, capture | +52.6, +310.7, +235.7 ps | P3 | 0d9944c |
| Partition setup at sign-off, all modes, SS and FF | not negative | +38.6 ps | P6 | d16a556 |
| Partition hold at sign-off | not negative | -7.5 ps at FF, 3 of 9,785 endpoints (pending) | P6 | d16a556 |
| Partition port-register skew | 5% of the period | 90.6 ps against 44.4 ps (pending) | P6 | d16a556 |
| Partition routing | no violations | 0 router violations, 0 antenna violations | P5 | d16a556 |
| SLVT share of cells | at most 32% | partition 30.5% placed, 26.6% after the clock tree; top 28.5% synthesized (`make check-slvt`) | C1 | 2e5f374 |
| Partition size | about 26,000 cells | 26,917 placed cells | P3 | 0d9944c |
| Top's own size | about 19,000 cells | 18,940 synthesized cells | T1 | f89587c |
| Static IR drop, top share | 2.5% at 1.25 times power | 1.00% (VSS), grid only, estimated currents | T1 | f89587c |
| Static IR drop, both levels and modes | 3% at 1.25 times power | not run | | |
| Scan chains per partition | 16, equal within one flop | 16 chains of 275 and 276 flops, each shifted through in simulation (`make check-scan-partition`, clock-tree netlist) | C1 | 2e5f374 |
| Sign-off of both levels | SIGNOFF PASS | partition: timing group only (FAIL: slack, clocks); top: not run beyond `--only lock,design,bench,mutants` and `--early` | P6 | d16a556 |

The runs are recorded in [runs/](runs/README.rst); C1 is the own netlist checks of
[runs/own_checks.rst](runs/own_checks.rst). CI (`.ci/run`) passed on a clean checkout of
d8329f1 with an empty home folder in 21.4 minutes on 15 cores, against an aim of 20. In that
run the bench caught 27 of 30 mutants over all modules (26 needed) and 19 of 20 in control
logic (14 needed). Every miss that is known stands in `signoff/pending` with its figure.

## What is needed

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`, default `/opt/orfs/flow`),
  OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make
  and Python 3.

## Use

```
make test                                   # own checks: X check, test clocks, their faults
signoff run signoff/fxm_top.toml --only lock,design,bench --out build/signoff_bench
make partition-place                        # ORFS synthesis, then our stages to placement
make partition-check                        # floorplan and scan targets on the placed database
make top-synth top-floorplan top-pdn top-ir-grid
.ci/run                                     # what CI runs on every landing
```

`make test` is the test command: it runs a four-state Icarus simulation of the top in which
no control output may be unknown after each reset, a directed test of the phase generator
and clock muxes (design review DR-1 and the second review's first case), and shows each of
them failing on a deliberately broken copy of the RTL.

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
