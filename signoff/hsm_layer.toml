include = "signoff/hsm_layer.limits.toml"
design = "designs/hsm_layer.json"

[vars]
stage = "8_final"

[files]
synth = "build/hsm_layer/1_synth.v"
odb = "build/hsm_layer/$stage.odb"
gds = "build/hsm_layer/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsm_layer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsm_layer.shift.sdc"]

# partition budgets, derived from the top's and from the floorplan
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.63]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hit_*"
modes = ["func"]
output_ns = [0.0, 0.267]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_link_mask*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "stat_sel*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "stat_data*"
modes = ["func"]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan and shift budgets of the project's own
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
modes = ["func"]
reason = "the link reset is asynchronous and is synchronized into lnk_clk and core_clk"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
modes = ["shift"]
reason = "the link reset stays asynchronous in shift and is held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["link[*].u_ingress.pointer_sync[*].u_write_sync.d", "link[*].u_ingress.pointer_sync[*].u_read_sync.d"]
reason = "Gray write and read pointers of each ingress FIFO, through two-flop synchronizers (registers named after the synchronizer inputs)"

[[crossing]]
scheme = "synchroniser"
from = ["link[*].u_ingress.core_hold", "link[*].u_ingress.head_reset", "link[*].u_ingress.u_write_reset_sync.d"]
reason = "reset handshake flags between the two sides of each ingress FIFO"

[[crossing]]
scheme = "qualified"
from = ["link[*].u_ingress.memory"]
reason = "FIFO words, read into the head register only once the synchronized write pointer shows them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by location in the flow"
