include = ["signoff/fxm_partition.limits.toml", "signoff/fxm_partition.sources.toml"]
design = "designs/fxm_partition.json"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[files]
synth = "build/partition/synth.v"
odb = "build/partition/final.odb"
gds = "build/partition/final.gds"

# The drop is solved at the specification's corner, in func unless -D sets the
# mode and run (make power-partition-shift). Each run prints its own power
# window, which leaves out reset and configuration. ODU clients draw a little
# more than Ethernet ones (run I3), so they are the functional load.
[vars]
power_mode = "func"
power_run = "test=odu,seed=2"

[power]
mode = "$power_mode"
workload = "$power_run"
corner = "SS"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/partition_capture.sdc"]

[[timing.port]]
name = "cli_data*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cli_valid"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cli_ready"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "lane_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "mf_strobe"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["u_gmp_buffer.overflow", "u_gmp_mapper.client_run", "u_gmp_mapper.underflow", "u_lane_tx.lane_run", "u_mbist.bist_active", "u_mbist.bist_done", "u_mbist.bist_fail", "u_mbist.bist_fail_banks", "u_mbist.bist_refused", "u_ring_node.bist_request", "u_ring_node.cm_ack", "u_ring_node.cm_request", "u_ring_node.ctrl_client_en", "u_ring_node.ctrl_client_type", "u_ring_node.gid_ack", "u_ring_node.gid_request"]
reason = "status bits and the ring settings are levels from one register each, and the GID and Cm request and acknowledge toggles cross in both directions, each through a two-flop synchronizer in the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring_node.u_gid_reset_sync.stage1"]
reason = "the ring reset reaches the core side of the GID handshake and the core's GID copy as a level through a two-flop synchronizer on clk, so that a core reset leaves GID as it is"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
reason = "ring_rst_n leaves the top's ring reset synchronizer on clk_ring and clears the ring-domain flops in their own domain; its bound into the GID synchronizer makes it an asynchronous input, and only that synchronizer takes it across"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.gid_hold"]
to = ["u_ring_node.gid"]
reason = "the GID word is held on clk_ring from a request toggle until its acknowledgement, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cm_hold"]
to = ["u_ring_node.cm_ring"]
reason = "the last Cm is held on clk from a request toggle until its acknowledgement, and the ring node loads it only on the synchronized request"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of every scan chain and where a chain passes from the clk_ring tree to the clk tree"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition logic does not use test mode; the port is kept for the scan flow and the top's wiring"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"
