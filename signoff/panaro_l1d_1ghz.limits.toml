# Panaro-L1D 1 GHz speed grade sign-off limits, from the specification's
# targets with the core clock at 1.0 ns. Level panaro_l1d_1ghz is the whole
# block on the outline, pins and macros of panaro_l1d; its ECO revision
# includes this file too.

kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop on each rail

[timing]
max_delay_ns = 1.0                 # register-port crossings, one core period at most

# Clocks, first match binds
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0                    # 1 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0                   # register port, asynchronous to clk
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.010, 0.033]

# Port budgets, first match binds. The core-clock ports keep the share of
# the cycle that the 900 MHz grade gives its neighbors: 445, 500 and 610 ps
# of 1.111 ns, scaled to 1.0 ns and rounded up to the picosecond.
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_R"       # end of the core's clock spine

[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.401]            # west edge, core request and core reset
output_ns = [0.0, 0.451]           # west edge, response and replay
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.550]            # east edge, far neighbor
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = ["tlb_*"]
modes = ["func"]
input_ns = [0.0, 0.451]            # south edge, refill and shootdown
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["reg_*"]
input_ns = [0.0, 5.0]              # south edge, on reg_clk in every mode
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]            # south edge, 5 ns of the 100 MHz shift clock
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]              # every other port while shifting
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x28 = 0.4
macro_mw.fakeram7_64x256 = 1.5

# Throughput and latency, from the bench's sustained workload run
[[goal]]
figure = "bench_load_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_stores_per_cycle"
min = 0.5

[[goal]]
figure = "bench_load_to_use_cycles"
max = 4.0

# Outline of panaro_l1d, so that the grade drops into the same place: a
# 263.584 x 232.434 um die
[[goal]]
figure = "die_area_um2"
max = 61266.0
