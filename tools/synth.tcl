# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

# Settings come from tools.mk through the environment.
set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells first, since the first file sets the time unit (ps), and the
# register files last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBERTY)
foreach macro_lib $::env(SYNTH_MACRO_LIBERTY) {
    read_liberty $macro_lib
}

# The layout views and the platform's wire values shape the wire estimate.
read_lef $::env(SYNTH_LEF)
flow_source $::env(SYNTH_RC)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set read_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Registers keep their names and their stored polarity, so that the sign-off
# comparison with the RTL and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, not from
# the clk port, so the estimate places no tree between port and register.
set_layout_estimate -figures {latency 0}

# An always-enabled clock gate would otherwise be removed.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $out_dir/1_synth_stages

write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth_registers.tsv

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results                         > $out_dir/1_synth_results.txt
report_cell_usage                      > $out_dir/1_synth_cells.txt
report_estimate -path_count 4          > $out_dir/1_synth_estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/1_synth_paths.txt
report_check_types -violators          > $out_dir/1_synth_electrical.txt

# Cell classes and threshold mix, for the size and SLVT targets
set classes [dict create total 0 macro 0 flop 0 clock_gate 0 buffer 0 inverter 0 logic 0 SLVT 0 LVT 0 RVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr classes total
    if {[get_property $cell is_macro]} {
        set class macro
    } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        set class flop
    } elseif {[string match ICG* $master]} {
        set class clock_gate
    } elseif {[get_property $cell is_buffer]} {
        set class buffer
    } elseif {[get_property $cell is_inverter]} {
        set class inverter
    } else {
        set class logic
    }
    dict incr classes $class
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr classes SLVT }
        *_ASAP7_75t_L  { dict incr classes LVT }
        *_ASAP7_75t_R  { dict incr classes RVT }
    }
}
set report [open $out_dir/1_synth_counts.txt w]
dict for {class count} $classes {
    puts $report [format "%-12s %8d" $class $count]
}
set standard_cells [expr {[dict get $classes total] - [dict get $classes macro]}]
puts $report [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $classes SLVT] / max(1, $standard_cells)}]]
close $report
