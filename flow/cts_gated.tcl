# ============================================================================
# cts_gated.tcl : stage 4 of the lane with gated register files
# ============================================================================

# The lane's clock tree stage with the register files' clock gates on the
# early macro tree (gated_clocks_off.tcl, gated_tree.tcl). The rest is as
# in cts.tcl.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

read_corner_libraries
read_db $build/3_place.odb
set ::scan_en_free 1
read_constraints
set_wire_values
set_dont_use $dont_use_cells
set_routing_resources

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Level's own clock structure before the tree
# ----------------------------------------------------------------------------

if {$level ne "plc_lane"} {
  error "cts_gated: for the lane only, not $level"
}
source $flow_dir/gated_clocks_off.tcl

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# Buffers only, so that every branch keeps the clock's sense and the early
# branches can hang on any net of the tree. The skew bound keeps the tree
# builder from spending skew on data paths; the rest of the 120 ps goes to
# the early branches and to the top.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew    25

# Timing repair on tree nets with a non-default rule can stop with
# ODB-0445, so the tree is built without one; its trunk gets the rule at
# global route.
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew $tree_skew -no_inverters -apply_ndr none

estimate_parasitics -placement

source $flow_dir/gated_tree.tcl

# ----------------------------------------------------------------------------
# Port budgets from the tree, then setup and hold repair
# ----------------------------------------------------------------------------

read_built_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 10
repair_hold 4_cts 0
trim_hold_cells 4
repair_timing -setup -setup_margin 0

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

report_clock_skew
write_stage_summary 4_cts
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $build/reports/cts_setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $build/reports/cts_hold_paths.rpt

write_db  $build/4_cts.odb
write_def $build/4_cts.def
