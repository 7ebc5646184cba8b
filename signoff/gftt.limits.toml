# gftt corner selector, one flat level on the approved ASAP7 list
kind = "block"
kit = "asap7"

# planned size 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# libraries come from the project's reduced views, given by name in signoff/gftt.toml
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# scan shift, both clock pins at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# tester timing in shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 2.0, fakeram7_64x256 = 2.0, fakeram7_256x32 = 2.0, fakeram7_2048x39 = 4.0 }

# pixel cycles over all cycles of the four-camera workload, printed as FIGURE pixel_cycles_pct
[[goal]]
figure = "bench_pixel_cycles_pct"
min = 95.0

# outline fixed at RTL freeze: 52% utilization of the frozen netlist, core 102.33 x 409.05 um, die 106.65 x 413.37 um
[[goal]]
figure = "die_area_um2"
max = 44086
