kind = "block"
kit = "ihp-sg13g2"
cells = 210000                  # ceiling at twice the planned 105,000; the size check allows 1.5 times this

[limits]
ir_drop_pct = 1.6               # 2% at 1.25 times peak power, taken at the peak workload since static drop is linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"  # TopMetal2 only for the five taps of each rail

# CORE AND RING CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# PORT BUDGETS

[[timing.port]]
name = "ring_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "display_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "camera_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "defect_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS

[[goal]]
figure = "die_area_um2"
max = 6999999                   # the outline stays under 7 mm2, keep-out included

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41

[[goal]]
figure = "bench_cycles_per_line"
max = 512                       # one line every 512 cycles on the sustained workload

[[goal]]
figure = "bench_search_cycles_band_1"
max = 32768                     # a full search ends inside one band, so the fit applies from the next band
