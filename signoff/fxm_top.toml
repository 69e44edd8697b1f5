include = "signoff/fxm_top.limits.toml"
design = "design.json"

# DRC and extraction of the whole column take several times a partition's time.
patience = 3

# The drop is solved at the specification's corner from the bump pins on the
# M9 straps, in func unless -D sets the mode, the run and the partition report
# whose power each partition copy takes (make power-top-shift).
[vars]
partition_views = "build/top/partition"
# The abstract that the top's layout was built on, which may come from an
# earlier partition database than the timing views.
partition_abstract = "build/top/partition"
partition_report = "build/signoff/fxm_partition/report.json"
power_mode = "func"
power_run = "test=workload,seed=1"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fxm_partition"
report = "$partition_report"
lef = "$partition_abstract/fxm_partition.lef"
lib = { slow = "$partition_views/fxm_partition_SS.lib", typical = "$partition_views/fxm_partition_TT.lib", fast = "$partition_views/fxm_partition_FF.lib" }

[power]
mode = "$power_mode"
workload = "$power_run"
corner = "SS"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/top_capture.sdc"]

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the top's own chains, where a chain passes between the core and ring trees and at the end of every chain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "the top's own scan chains 16 to 23 and their lockup latches are stitched after global placement; the RTL leaves their inputs unread and ties their outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n", "rst_test_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives the resets past their synchronizers and holds them through shift and capture"

[[crossing]]
scheme = "other"
from = ["u_ring_master.commit_req", "u_lane_switch.commit_ack", "u_ring_master.line_mode", "u_ring_master.select"]
modes = ["capture"]
reason = "in capture each first stage also feeds the next scan flop's scan input, which the scan enable leaves unselected at every capture edge (make test-clocks); the handshake and the held line mode and selects are checked as a synchroniser and a qualified bus in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.commit_req", "u_lane_switch.commit_ack"]
gated_by = ["u_test_clocks.u_scan_en_flop"]
reason = "the line-mode commit is a four-phase handshake with one two-flop synchronizer in each direction; the scan enable selects the first stages' scan inputs only in shift, and changes in capture while clk_ring is held low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.line_mode", "u_ring_master.select"]
to = ["u_lane_switch.active_mode", "u_lane_switch.active_select"]
reason = "the line mode and selects are held from the commit request until its acknowledgement and are loaded only by the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_lockup_head[8].u_latch.u_latch", "u_part*.scan_out", "scan_lockup_out_16", "scan_lockup_tree_16"]
reason = "scan connections between the core and ring trees, each behind a lockup latch; they carry data only in shift, where the partitions of a pair and the top's own chains shift on one phase clock, and the scan enable holds every scan input unselected at every capture edge (make test-clocks)"

[[crossing]]
scheme = "other"
from = ["u_test_clocks.u_scan_en_flop"]
modes = ["capture"]
reason = "in capture the ring flops and the partitions' ring trees run on clk_ring, which the tester holds low from one test cycle before to two after every change of scan_en_int (specification, Mode changes)"

[[crossing]]
scheme = "other"
from = ["u_test_clocks.u_ring_reset_sync.stage2"]
to = ["u_part*.ring_rst_n"]
reason = "the ring reset leaves its synchronizer on clk_ring; inside each partition it clears the ring-domain flops in their own domain and reaches the core side of the GID handshake through the partition's own two-flop synchronizer, which the partition's crossing check covers"

[[timing.port]]
name = "cli*_ready"
modes = ["func", "capture"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "cli*_ready"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "lane*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
