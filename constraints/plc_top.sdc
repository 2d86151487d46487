# =============================================================================
# plc_top.sdc : top-level constraints common to both modes
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]

# -----------------------------------------------------------------------------
# AXI4-Lite clocks
# -----------------------------------------------------------------------------

# The divider's clock gate passes clk's high phase in every second cycle, so
# axil_clk rises with edge 1 of clk, falls with edge 2 and rises again with
# edge 5. In shift the gate's test enable passes every pulse of clk.
set divider_gate u_clk_div.u_gate.u_icg
if {$mode eq "func"} {
    create_generated_clock -name axil_clk -source [get_ports clk] \
        -edges {1 2 5} [get_pins $divider_gate/GCLK]
} else {
    create_generated_clock -name axil_clk -source [get_ports clk] \
        -divide_by 1 [get_pins $divider_gate/GCLK]
}
create_generated_clock -name axil_aclk -source [get_pins $divider_gate/GCLK] \
    -master_clock axil_clk -divide_by 1 [get_ports axil_aclk]

# -----------------------------------------------------------------------------
# Uncertainty and on-chip variation
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files sit inside the lanes and have a typical view only. Their
# 10% applies wherever the lanes are timed flat.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late  1.10 -cell_delay $register_files
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# scan_en is held at the mode's value so that each mode times only its own
# paths. The flow sets scan_en_free to leave it switching, so that hold repair
# covers the shift paths as well.
if {![info exists ::scan_en_free]} {
    set_case_analysis $scan_enable [get_ports scan_en]
} else {
    # With scan_en free, its paths are also timed at this mode's period. The
    # enable switches only between shift and capture, around slow shift
    # cycles, so its setup gets four cycles. Hold stays at the launch edge
    # and keeps the port budget. Both count capture cycles (-end), so that
    # registers on the divided clock get the same edges.
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold  3 -end -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# rst_n and axil_rst_n have no clock and each enters a synchroniser. The bound
# of one core period keeps the port-to-synchroniser wire short, so that the
# synchroniser takes the edge within a cycle of its arrival. Written from the
# ports alone, it also covers the paths through the AXI4-Lite reset stages
# into the registers of the releases up to 1.4. A top that sets
# reset_paths_narrow bounds only its synchroniser inputs instead.
set resets [get_ports {rst_n axil_rst_n}]
if {![info exists reset_paths_narrow]} {
    set_max_delay 690 -ignore_clock_latency -from $resets

    # The synchronisers accept an edge in any cycle, so the resets carry no
    # hold requirement.
    set_false_path -hold -from $resets
}
