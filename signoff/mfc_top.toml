# Sevillanas-MFC subsystem top, mfc_top
include = ["signoff/mfc_top.limits.toml", "signoff/mfc_top.sources.toml"]
design = "designs/mfc_top.json"

# The pipe's views as the flow writes them; an early run can point elsewhere with -D
[vars]
pipe_views = "build/mfc_pipe/views"

[files]
synth = "build/mfc_top/synth.v"
def = "build/mfc_top/final.def"
gds = "build/mfc_top/final.gds"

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
gds = "build/mfc_pipe/final.gds"
lib = { SS = "$pipe_views/mfc_pipe_SS.lib", TT = "$pipe_views/mfc_pipe_TT.lib", FF = "$pipe_views/mfc_pipe_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"
