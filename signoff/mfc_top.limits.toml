# Sevillanas-MFC subsystem top, mfc_top: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 16,000 cells of the top's own logic
cells = 32000

# The register clock is divided from the core clock outside the subsystem, with aligned rising edges
related_clocks = [["clk", "clk_reg"]]

[limits]
# 2.5% of the 3% static drop budget is the top's, the rest the pipe's
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["hdr*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res*", "evt*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["axi*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_reg_n"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Last beat at the subsystem input to result at the subsystem output, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 19

# Cycles between accepted headers of one pipe with all four loaded
[[goal]]
figure = "bench_header_cycles"
max = 4.0

# Frozen outline, 278.856 x 429.84 um: four pipes, the spine and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 119864
