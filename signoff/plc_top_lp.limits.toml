# NOUAKCHOTT-PLC top level with gated register-file clocks: the specification's limits, and power 40% below release 1.3
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.380
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axil_aclk"
modes = ["func"]
period_ns = 1.380
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Binner port
[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.380]

# L2 write ports
[[timing.port]]
name = "wr*_ready"
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "wr*"
modes = ["func"]
output_ns = [0.0, 0.380]

# AXI4-Lite, on the divided clock
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]

# Every other port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_records_per_kcycle"
min = 7600

[[goal]]
figure = "bench_farthest_lane_latency"
max = 7

[[goal]]
figure = "bench_words_per_kcycle"
min = 3800

# Outline: four rows of lane pairs at 62% lane utilization, height 1.4 x width
[[goal]]
figure = "die_area_um2"
max = 171700

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.39
max = 1.41

# Power on the whole workload run, functional mode, typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "TT"

[[goal]]
figure = "power_mw"
max = 430.2
