# Oder-BTQ wide derivative: the next base's function and netlist (E1's function with gated SRAM
# clocks) in an outline twice as wide as tall, at the derivative's limits (the A0 limits with the B0
# hold uncertainty of 10 ps and data transition of 120 ps) and the next base's bound on power

kind = "block"
kit = "asap7"

# planned size, about 48,000 cells
cells = 48000

[limits]
ir_drop_pct = 3

# static IR drop assumes these macro powers
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2, fakeregfile_128x64 = 1.2 }

# signals on M1 to M7, the grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.120

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# ROB retire, north edge
[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# APB, west edge: 40% of the APB period
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# fetch interface (md_, pred_, rdr_) and every other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift: 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained training rate: at least two fetch blocks every three cycles
[[goal]]
figure = "train_rate"
value = "bench_trained_blocks / bench_train_cycles"
min = 0.66667

# outline: twice as wide as tall, the derivative's area (about 241.1 x 120.5 um)
[[goal]]
figure = "die_area_um2"
max = 29100

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# power on the workload: the next base's bound
[[goal]]
figure = "power_mw"
max = 85.0
