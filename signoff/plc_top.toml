# =============================================================================
# plc_top.toml : sign-off configuration of the top level
# =============================================================================

include  = "signoff/plc_top.limits.toml"
design   = "design.json"
patience = 2

# Build folder of the layouts that are judged
[vars]
build = "build"

[files]
synth = "$build/plc_top/1_synth.v"
def   = "$build/plc_top/6_final.def"
gds   = "$build/plc_top/6_final.gds"

# -----------------------------------------------------------------------------
# Lane partition and register files
# -----------------------------------------------------------------------------

[[macro]]
name = "plc_lane"
lef  = "$build/plc_lane/plc_lane.lef"
gds  = "$build/plc_lane/6_final.gds"
lib  = { slow = "$build/plc_lane/plc_lane_SS.lib", typical = "$build/plc_lane/plc_lane_TT.lib", fast = "$build/plc_lane/plc_lane_FF.lib" }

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
sdc  = ["constraints/plc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plc_top_shift.sdc"]

# In shift the divider's gate passes every clk pulse, so the AXI4-Lite clocks
# run at the shift period.
[[timing.clock]]
name           = "axil_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "axil_aclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

[[crossing]]
scheme   = "reset"
from     = ["rst_n", "axil_rst_n"]
modes    = ["func"]
gated_by = ["u_core_reset.south_chain_n[3]"]
reason   = "both resets are asynchronous inputs; rst_n enters the core synchroniser and, with axil_rst_n, clears the AXI4-Lite synchroniser, whose release also waits for the core reset to reach the top (a register of the core reset pipeline)"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "the resets are held high while the chains shift, and the core synchroniser flops are then links of a chain"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the top's own four chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words and the interface ignores the low two address bits"
