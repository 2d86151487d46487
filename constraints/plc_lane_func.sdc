# =============================================================================
# plc_lane_func.sdc : lane partition, functional mode at 690 ps
# =============================================================================

set clock_period 690
set scan_enable  0
set input_max    300
set output_max   280

source [file join [file dirname [info script]] plc_lane.sdc]
