# =============================================================================
# lp_top_shift.sdc : repaired gated-clock top, scan shift at 100 MHz
# =============================================================================

set reset_paths_narrow 1
source [file join [file dirname [info script]] plc_top_shift.sdc]
source [file join [file dirname [info script]] lp_reset_paths.sdc]
