kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.891

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.89107
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lnk_clk*"
modes = ["func"]
period_ns = 8.31669
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
min = 4865
max = 4915
