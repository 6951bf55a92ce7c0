include = "signoff/bonaire_hsm.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[vars]
stage = "8_final"

[files]
synth = "build/bonaire_hsm/1_synth.v"
odb = "build/bonaire_hsm/$stage.odb"
gds = "build/bonaire_hsm/8_final.gds"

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

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_layer*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in mission mode, so no scan flop captures SI and the mission constraints take the scan inputs' setup as false paths (their hold stays timed); the own flat timing check shows that every end of their paths is an SI pin whose SE is held at 0"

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
