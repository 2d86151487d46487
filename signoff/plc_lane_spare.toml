# =============================================================================
# plc_lane_spare.toml : sign-off configuration of the lane with spares
# =============================================================================

include = "signoff/plc_lane_spare.limits.toml"
name    = "plc_lane_spare"
design  = "designs/plc_lane.json"

# Build folder of the layouts that are judged
[vars]
build = "build"

# The lane's RTL is that of release 1.0, so its netlist stays the reference
[files]
synth = "$build/plc_lane/1_synth.v"
def   = "$build/plc_lane_spare/6_final.def"
gds   = "$build/plc_lane_spare/6_final.gds"

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/plc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plc_lane_shift.sdc"]

# -----------------------------------------------------------------------------
# Spine port budgets, derived in the Timing Budgets document, section 3
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.090, 0.300]
output_ns = [-0.130, 0.280]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.090, 2.5]
output_ns = [-0.130, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after global placement"

# -----------------------------------------------------------------------------
# Bench of the lane alone
# -----------------------------------------------------------------------------

# Flush-done and the words after FLUSH are seen only at the lane's own ports,
# since the top reads flush-done behind the lane's busy flag.
[[extra_bench]]
top      = "plc_lane_tb"
files    = ["tb/plc_tb_lists.sv", "tb/plc_lane_tb.sv"]
plusargs = ["+test=status"]

# -----------------------------------------------------------------------------
# Spare cells against the 1.0 lane
# -----------------------------------------------------------------------------

[frozen]
start  = "$build/plc_lane/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare clusters and their tie nets are the ECO's only cells and nets; fillers that they replace are not compared"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Twice the Integration Notes' count of 18 clusters of 19 cells
[[goal]]
figure = "cells_added"
max    = 684
