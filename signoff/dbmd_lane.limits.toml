# Lane partition dbmd_lane: the specification's limits
kind = "block"
kit = "asap7"
cells = 58000

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# In shift the lane's clock port carries its group's gated clock, one pulse every four core cycles
[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 4.704
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline: a 1:1.6 rectangle at 50% utilization of standard cells and macros
[[goal]]
figure = "die_area_um2"
min = 27600
max = 30600
