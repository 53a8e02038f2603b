# Sevillanas-MFC subsystem top with the pipes of the flow-label and metal-only ECOs, mfc_top_metal
include = ["signoff/mfc_top.limits.toml", "signoff/mfc_top.sources.toml"]
design = "build/metal/src/mfc_top_metal.json"

# the top reads four copies of a 24,000-cell pipe in its GDS and flat checks
patience = 2

# The pipe's views as the flow writes them; an early run can point elsewhere with -D
[vars]
pipe_views = "build/mfc_pipe_metal/views"

# The top's own layout is the frozen one, copied. Only its GDS is merged again, with the pipe of
# both ECOs.
[files]
synth = "build/mfc_top/synth.v"
def = "build/mfc_top_metal/final.def"
gds = "build/mfc_top_metal/final.gds"

[frozen]
start = "build/mfc_top/final.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the flow-label and metal-only ECOs change only the pipe's inside, and the pipe keeps its outline and pins"

# The plan: the top's own cells and wires as they are
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/mfc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The four pipes are one hardened master with its own views per corner
[[macro]]
name = "mfc_pipe"
lef = "$pipe_views/mfc_pipe.lef"
gds = "build/mfc_pipe_metal/final.gds"
report = "build/signoff/mfc_pipe_metal/report.json"
lib = { SS = "$pipe_views/mfc_pipe_SS.lib", TT = "$pipe_views/mfc_pipe_TT.lib", FF = "$pipe_views/mfc_pipe_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# reserved result and event fields
[[allow]]
what = "constant_output"
names = [
  "res_data[89]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]",
  "evt_data[110]", "evt_data[111]", "evt_data[112]", "evt_data[113]", "evt_data[114]",
  "evt_data[115]", "evt_data[116]", "evt_data[117]", "evt_data[118]", "evt_data[119]",
  "evt_data[120]", "evt_data[121]", "evt_data[122]", "evt_data[123]", "evt_data[124]",
  "evt_data[125]",
]
reason = "reserved fields of the result and event entries are zero by the interface's formats"

# ignored AXI4-Lite inputs
[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_wstrb", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the register slave ignores the protection bits and the write strobes, and addresses are word addresses, as the interface states"

# The outline re-derived at 54% on the recovered cells for release 1.1, 276.048 x 423.360 um; the
# locked goal keeps release 1.0's 119,863.5 um2 as a ceiling
[[goal]]
figure = "die_area_um2"
max = 116868
