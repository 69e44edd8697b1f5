include = "signoff/fxm_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]
