# Cluster top dbmd_cluster: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture", "shift"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# The four group gates' outputs in shift, each one pulse every four core cycles
[[timing.clock]]
name = "clk_shift_g*"
modes = ["shift"]
period_ns = 4.704
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "s_axis_doc_*"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "m_axis_row_*"
modes = ["func", "bist", "capture"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_input_beat_pct"
min = 99.0

# One beat a cycle also holds when 8 KB documents arrive among 512-byte ones
[[goal]]
figure = "bench_mixed_beat_pct"
min = 99.0

# Outline: eight lanes at their 50% outline, channels within 12 um, a 3:2 rectangle less its upper-right quarter
[[goal]]
figure = "die_area_um2"
max = 540000
