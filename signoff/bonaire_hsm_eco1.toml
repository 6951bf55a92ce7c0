include = "signoff/bonaire_hsm.limits.toml"
name = "bonaire_hsm-eco1"
design = "eco/design.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[files]
synth = "build/bonaire_hsm_eco1/1_synth.v"
odb = "build/bonaire_hsm_eco1/8_final.odb"
gds = "build/bonaire_hsm_eco1/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bonaire_hsm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bonaire_hsm.shift.sdc"]

[[macro]]
name = "hsm_layer"
lef = "build/hsm_layer/views/hsm_layer.lef"
gds = "build/hsm_layer/8_final.gds"
lib = { slow = "build/hsm_layer/views/hsm_layer_SS.lib", typical = "build/hsm_layer/views/hsm_layer_TT.lib", fast = "build/hsm_layer/views/hsm_layer_FF.lib" }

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
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, synchronized in clock_reset"

[[crossing]]
scheme = "other"
from = ["lnk_rst_n_*"]
modes = ["func"]
reason = "each link reset goes straight to its hardened layer, which synchronizes it and whose own crossings check covers it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the resets stay asynchronous in shift and are held inactive by the tester"

[[crossing]]
scheme = "other"
from = ["lnk_rst_n_*"]
modes = ["shift"]
reason = "the link resets stay asynchronous in shift, are held inactive by the tester and are synchronized inside the layers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched by location in the flow"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "address bits 1:0 are ignored, as the interface specification's AXI4-Lite registers section states"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, whose low bit is 0"

# frozen layout and the ECO's own goals

[frozen]
start = "build/bonaire_hsm/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["counter_clear*", "clear_select*"]
reason = "the five new registers, counter_clear and clear_select[3:0], are new sinks of the cfg_clk tree, each tapped from its nearest leaf buffer"

# Goals set from the plan before the run. Cells added: the patch (320 cells of the new
# synthesis, 5 registers and 1 inverter, from the register comparison), 1 scan-link buffer, and at
# most 40 for buffering the clears and the setup and hold repair. Nets routed again: the 637 nets
# whose pins the patch changes (the new nets, the frozen next-state nets that each gain a clear
# gate, the frozen nets that the copied logic reads), 5 of the clock taps and the scan link, 40
# for the repair, and up to 10% more for the wires that the router moves beside them.
[[goal]]
figure = "cells_added"
max = 367

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 750
