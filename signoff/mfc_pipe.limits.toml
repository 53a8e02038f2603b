# Sevillanas-MFC pipe partition, mfc_pipe: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 26,000 cells
cells = 52000

[limits]
# 0.5% of the 3% static drop budget is the pipe's own, the rest the top's
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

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

# Last beat at the pipe port to result at the pipe port, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# Cycles between accepted headers at full load, one header every 4 cycles with the 128-byte window
[[goal]]
figure = "bench_header_cycles"
max = 4.0

# Frozen outline, 101.412 x 200.88 um, sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 20372
