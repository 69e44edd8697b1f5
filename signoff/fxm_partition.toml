include = "signoff/fxm_partition.limits.toml"
design = "designs/fxm_partition.json"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]
