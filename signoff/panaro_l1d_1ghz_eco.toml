include = ["signoff/panaro_l1d_1ghz.limits.toml", "signoff/panaro_l1d_power.toml", "signoff/panaro_l1d_common.toml"]
name = "panaro_l1d_1ghz_eco"
design = "build/eco_1ghz/design.json"

[files]
synth = "build/eco_1ghz/flow/results/asap7/panaro_l1d/base/1_2_yosys.v"
odb = "build/eco_1ghz/flow/results/asap7/panaro_l1d/base/6_final.odb"
gds = "build/eco_1ghz/flow/results/asap7/panaro_l1d/base/6_final.gds"

# Frozen from the routed database of the grade's base
# The change is made in metal on spare cells of the base, so every cell, fill
# included, keeps its master and place. The supply mesh above M7 carries no
# signal, so its layers and vias stay as built.
[frozen]
start = "build/flow_1ghz/results/asap7/panaro_l1d/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

# ECO size
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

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
model = ["build/eco_1ghz/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco_1ghz/sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco_1ghz/sim/fakeram7_64x256.sv"]
