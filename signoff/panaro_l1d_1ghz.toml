include = ["signoff/panaro_l1d_1ghz.limits.toml", "signoff/panaro_l1d_power.toml", "signoff/panaro_l1d_common.toml"]
design = "build/flow_1ghz/design.json"

[files]
synth = "build/flow_1ghz/results/asap7/panaro_l1d/base/1_2_yosys.v"
odb = "build/flow_1ghz/results/asap7/panaro_l1d/base/6_final.odb"
gds = "build/flow_1ghz/results/asap7/panaro_l1d/base/6_final.gds"

# Frozen from the 900 MHz base
# The grade drops into the place of the 900 MHz block, so its outline, ports,
# pin shapes and pin order and the supply mesh above M7 stay as that block's.
# The standard cells, the clock tree and the wires on M1 to M7 are the grade's own.
[frozen]
start = "build/flow/results/asap7/panaro_l1d/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/panaro_l1d_func.sdc"]
vars = { SPEED_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/panaro_l1d_shift.sdc"]
vars = { SPEED_GRADE = "1ghz" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
