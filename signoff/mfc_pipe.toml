# Sevillanas-MFC pipe partition, mfc_pipe
include = ["signoff/mfc_pipe.limits.toml", "signoff/mfc_pipe.sources.toml"]
design = "designs/mfc_pipe.json"

[files]
synth = "build/mfc_pipe/synth.v"
def = "build/mfc_pipe/final.def"
gds = "build/mfc_pipe/final.gds"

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

# The top gets 60% of the period at every pipe port, 600 ps in func and 3 ns in
# shift, where its own scan ports take 2 ns. Both sides of the boundary are
# flops, so the -30 ps minimum delays keep hold margin there.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.03, 0.6]
output_ns = [-0.03, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.03, 3.0]
output_ns = [-0.03, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
