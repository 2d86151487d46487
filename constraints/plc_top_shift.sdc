# =============================================================================
# plc_top_shift.sdc : top level, scan shift at 100 MHz
# =============================================================================

set mode         shift
set clock_period 10000
set scan_enable  1

source [file join [file dirname [info script]] plc_top.sdc]

# -----------------------------------------------------------------------------
# Every timed port
# -----------------------------------------------------------------------------

# In shift every port is timed on clk with 2.5 ns each way, the AXI4-Lite
# port included, since the divider's gate then passes clk.
set inputs  [get_ports -filter "direction == input" {bin_* wr* axil_* scan_*}]
set inputs  [delete_from_list $inputs $resets]
set outputs [get_ports -filter "direction == output" {bin_* wr* axil_* scan_*}]
set outputs [delete_from_list $outputs [get_ports axil_aclk]]
set_input_delay  {*}$core -max 2500 $inputs
set_input_delay  {*}$core -min    0 $inputs
set_output_delay {*}$core -max 2500 $outputs
set_output_delay {*}$core -min    0 $outputs
