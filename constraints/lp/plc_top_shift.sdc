# =============================================================================
# plc_top_shift.sdc : repaired gated-clock top, scan shift at 100 MHz
# =============================================================================

set reset_paths_narrow 1
set lp_constraints [file dirname [file dirname [file normalize [info script]]]]

source [file join $lp_constraints plc_top_shift.sdc]
source [file join $lp_constraints lp reset_paths.sdc]
