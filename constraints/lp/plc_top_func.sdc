# =============================================================================
# plc_top_func.sdc : repaired gated-clock top, functional mode at 690 ps
# =============================================================================

set reset_paths_narrow 1
set lp_constraints [file dirname [file dirname [file normalize [info script]]]]

source [file join $lp_constraints plc_top_func.sdc]
source [file join $lp_constraints lp reset_paths.sdc]
