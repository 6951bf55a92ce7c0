kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeregfile_32x46 = 1.5

[timing]
max_delay_ns = 0.891

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.89107
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk*"
modes = ["func"]
period_ns = 1.78215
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

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.579]
output_ns = [0.0, 0.579]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "run_*"
modes = ["func"]
input_ns = [0.0, 0.446]
output_ns = [0.0, 0.446]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 3.33]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.802]
output_ns = [0.0, 0.802]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_event_cycles"
max = 1122

[[goal]]
figure = "die_area_um2"
max = 45400
