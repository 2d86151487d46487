# =============================================================================
# plc_lane_shift.sdc : lane partition, scan shift at 100 MHz
# =============================================================================

set clock_period 10000
set scan_enable  1
set input_max    2500
set output_max   2500

source [file join [file dirname [info script]] plc_lane.sdc]
