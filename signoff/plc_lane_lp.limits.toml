# NOUAKCHOTT-PLC lane partition with gated register-file clocks: the specification's limits, and power 40% below release 1.3
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline at the lane's starting utilization of 62%
[[goal]]
figure = "die_area_um2"
max = 12100

# Power on the whole workload run, functional mode, typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "TT"

[[goal]]
figure = "power_mw"
max = 52.2
