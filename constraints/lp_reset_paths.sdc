# =============================================================================
# lp_reset_paths.sdc : reset exceptions of the repaired gated-clock top
# =============================================================================

# The bound applies only where a reset port is meant to arrive, so that a
# path from either port to any other pin is left unconstrained and shows as
# such. The common file leaves its own bound out (reset_paths_narrow).

# -----------------------------------------------------------------------------
# Synchroniser inputs
# -----------------------------------------------------------------------------

# rst_n enters the core reset synchroniser. Both ports clear and set the
# AXI4-Lite reset stages, whose asserted output the core and the register
# side take only through a second synchroniser on clk.
set reset_sync_pins [get_pins {u_core_reset.u_sync.g_sync.stage1*/D
                               u_axil_reset.g_async.u_stage1/RESETN
                               u_axil_reset.g_async.u_stage2/SETN
                               u_axil_reset.g_async.u_stage2/D
                               u_axil_reset_core.g_sync.stage1*/D}]

# -----------------------------------------------------------------------------
# AXI4-Lite outputs
# -----------------------------------------------------------------------------

# axil_aresetn and the handshake and interrupt outputs fall as soon as
# either reset is asserted, because the port must be quiet in reset, and
# rise again only from registers on axil_clk. Timing traces no path through
# the reset stages' set and clear arcs, so these outputs get no exception.
# The reset path check times those arcs and takes them by this list.
set reset_outputs [get_ports {axil_aresetn axil_awready axil_wready axil_bvalid
                              axil_arready axil_rvalid axil_irq}]

# -----------------------------------------------------------------------------
# Bound
# -----------------------------------------------------------------------------

# One core period keeps each synchroniser's input wire short. The
# synchronisers take an edge in any cycle, so there is no hold requirement.
set_max_delay 690 -ignore_clock_latency -from $resets -to $reset_sync_pins
set_false_path -hold -from $resets -to $reset_sync_pins
