include = ["signoff/panaro_l1d.limits.toml", "signoff/panaro_l1d_power.toml", "signoff/panaro_l1d_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/panaro_l1d/base/1_2_yosys.v"
odb = "build/flow/results/asap7/panaro_l1d/base/6_final.odb"
gds = "build/flow/results/asap7/panaro_l1d/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/panaro_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/panaro_l1d_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
