include = "signoff/fxm_partition.limits.toml"
design = "designs/fxm_partition.json"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[files]
synth = "build/partition/synth.v"
odb = "build/partition/final.odb"
gds = "build/partition/final.gds"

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
