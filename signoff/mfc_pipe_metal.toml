# Sevillanas-MFC pipe partition after the flow-label and metal-only ECOs, mfc_pipe_metal
include = ["signoff/mfc_pipe.limits.toml", "signoff/mfc_pipe.sources.toml"]
design = "build/metal/src/mfc_pipe_metal.json"

[files]
synth = "build/mfc_pipe_metal/synth.v"
def = "build/mfc_pipe_metal/final.def"
gds = "build/mfc_pipe_metal/final.gds"

# The metal-only ECO starts from the flow-label ECO'd pipe's final layout and changes wires and
# vias alone (Floorplan, power and clocking: The metal-only ECO): every cell keeps its master,
# place and orientation, fill and taps included, and M5, M6 and the vias V4 and V5 keep every
# shape. The new logic is built from spare cells; the changed nets are routed on M2 to M4, with
# the pads of their V1 vias on M1.
[frozen]
start = "build/mfc_pipe_eco/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "V4", "V5"]
reason = "a metal-only change: the 0x9100 tag term is wired from spare cells on the lower metal layers, and the base layers and upper metal masks stay as they are"

# The plan: no cell added, removed, moved or resized, and only the nets whose pins change routed
# again: the spares' inputs and outputs, the tie nets that lose them, and the nets that lose a load
[[goal]]
figure = "cells_added"
max = 0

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
max = 200

[[mode]]
name = "func"
sdc = ["constraints/mfc_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfc_pipe.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# reserved fields at the pipe port
[[allow]]
what = "constant_output"
names = [
  "res_data[89]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]",
  "res_data[94]", "res_data[95]", "evt_data[110]", "evt_data[111]", "evt_data[112]",
  "evt_data[113]", "evt_data[114]", "evt_data[115]", "evt_data[116]", "evt_data[117]",
  "evt_data[118]", "evt_data[119]", "evt_data[120]", "evt_data[121]", "evt_data[122]",
  "evt_data[123]", "evt_data[124]", "evt_data[125]", "evt_data[126]", "evt_data[127]",
]
reason = "reserved and pipe-number fields of the result and event entries are zero at the pipe port by the interface's formats"

# register data above bit 21
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no pipe register has a writable bit above 21; the register bus carries the full 32-bit AXI4-Lite word"

# The top gets 60% of the period at every pipe port, 600 ps in func and 3 ns in
# shift, where its own scan ports take 2 ns. Both sides of the boundary are
# flops. Each group's minimum delay is the least that the top leaves outside
# any of its pins in the four placed copies at FF, less 10 ps kept for later
# changes of the top; rst_n keeps -30 ps. The entry for "*" carries the largest
# of them and each named entry tightens it.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.035, 0.6]
output_ns = [0.005, 0.6]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.03, 0.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.015, 0.6]
output_ns = [-0.005, 0.6]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.01, 0.6]
output_ns = [0.005, 0.6]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.02, 0.6]
output_ns = [0.005, 0.6]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.035, 0.6]
output_ns = [-0.015, 0.6]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.025, 0.6]
output_ns = [-0.015, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.035, 3.0]
output_ns = [0.005, 3.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [-0.03, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.015, 3.0]
output_ns = [-0.005, 3.0]

[[timing.port]]
name = ["hdr_*"]
modes = ["shift"]
input_ns = [0.01, 3.0]
output_ns = [0.005, 3.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.005, 3.0]

[[timing.port]]
name = ["evt_*"]
modes = ["shift"]
input_ns = [0.035, 3.0]
output_ns = [-0.015, 3.0]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [-0.015, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The outline re-derived at 54% on the recovered cells for release 1.1, 100.008 x 197.640 um; the
# locked goal keeps release 1.0's 20,371.6 um2 as a ceiling
[[goal]]
figure = "die_area_um2"
max = 19766
