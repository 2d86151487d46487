# =============================================================================
# plc_lane_lp.toml : sign-off configuration of the gated-clock lane
# =============================================================================

include = "signoff/plc_lane_lp.limits.toml"
name    = "plc_lane_lp"
design  = "designs/plc_lane_lp.json"

# Build folder of the layouts that are judged
[vars]
build = "build"

# The netlist of the patched lane RTL is the reference of the equivalence check
[files]
synth = "$build/plc_lane_lp/1_synth.v"
def   = "$build/plc_lane_lp/6_final.def"
gds   = "$build/plc_lane_lp/6_final.gds"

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
# Same outline and pins as the 1.3 lane
# -----------------------------------------------------------------------------

[frozen]
start  = "$build/plc_lane_spare/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a new implementation in the outline, pins and pin order of the lane with spares"
