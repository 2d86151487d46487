# =============================================================================
# lp_top_func.sdc : repaired gated-clock top, functional mode at 690 ps
# =============================================================================

set reset_paths_narrow 1
source [file join [file dirname [info script]] plc_top_func.sdc]
source [file join [file dirname [info script]] lp_reset_paths.sdc]
