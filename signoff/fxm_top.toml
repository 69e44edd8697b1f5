include = "signoff/fxm_top.limits.toml"
design = "design.json"

[vars]
partition_views = "build/top/partition"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fxm_partition"
lef = "$partition_views/fxm_partition.lef"
lib = { slow = "$partition_views/fxm_partition_SS.lib", typical = "$partition_views/fxm_partition_TT.lib", fast = "$partition_views/fxm_partition_FF.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_test_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n", "rst_test_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives the resets past their synchronizers and holds them through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["commit_req", "commit_ack"]
reason = "the line-mode commit is a four-phase handshake with one two-flop synchronizer in each direction"

[[crossing]]
scheme = "qualified"
from = ["set_line_mode", "set_select"]
reason = "the line mode and selects are held from the commit request until its acknowledgement and are loaded only by the synchronized request"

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
