# =============================================================================
# plc_lane.sdc : lane partition constraints common to both modes
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry 10% in place
# of the 5% of the cells around them.
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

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

set_load 20 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Timing views are written with lane_views set, because the view writer adds
# the clock port's driver to every arc of the view.
if {![info exists ::lane_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# -----------------------------------------------------------------------------
# Spine ports
# -----------------------------------------------------------------------------

# Every lane port but the scan ports meets a spine register at its row's
# station. The minimum delays keep the full 120 ps of skew allowed between
# the top and a lane, so that hold across the boundary is repaired inside
# the lane. An input is credited with the least clock to output at FF of
# the top flop that drives it, less 5% derate: 33 ps at a station and 32 ps
# at the scan_in pipe register. scan_en comes from a top port through
# buffers and gets no credit.
source /opt/signoff/sdc.tcl
set spine_late  [at_mean_arrival clk]
set spine_early $spine_late

# The flow loads SS and FF in one session, where no register sits at the
# mean of both, so it names the register at the SS mean for the late
# budgets and the one at the FF mean for the early ones.
if {[info exists ::spine_references]} {
    lassign $::spine_references late_pin early_pin
    set spine_late  [list -clock clk -reference_pin [get_pins $late_pin]]
    set spine_early [list -clock clk -reference_pin [get_pins $early_pin]]
}

set_input_delay  {*}$spine_late  -max $input_max  [all_inputs -no_clocks]
set_input_delay  {*}$spine_early -min -90         [all_inputs -no_clocks]
set_input_delay  {*}$spine_early -min -120        [get_ports scan_en]

# Sign-off's timer counts an output budget from the reference register's
# late arrival at setup and from its early arrival at hold, with no
# reconvergence credit. The router's timer takes the other arrival of the
# two and a credit, so the flow passes in those two arrivals (late at SS,
# early at FF) and counts the output budgets from them instead. Only the
# flow sets spine_output_arrivals.
if {[info exists ::spine_output_arrivals]} {
    lassign $::spine_output_arrivals late_arrival early_arrival
    set_output_delay -clock clk -max [expr {$output_max - $late_arrival}] [all_outputs]
    set_output_delay -clock clk -min [expr {-130 - $early_arrival}]      [all_outputs]
} else {
    set_output_delay {*}$spine_late  -max $output_max [all_outputs]
    set_output_delay {*}$spine_early -min -130        [all_outputs]
}

# A slow edge at an output costs the station's setup, and repair leaves an
# output port without a limit alone.
set_max_transition 80 [all_outputs]
