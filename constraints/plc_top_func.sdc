# =============================================================================
# plc_top_func.sdc : top level, functional mode at 690 ps
# =============================================================================

set mode         func
set clock_period 690
set scan_enable  0

source [file join [file dirname [info script]] plc_top.sdc]

# -----------------------------------------------------------------------------
# Binner port
# -----------------------------------------------------------------------------

set binner_inputs [get_ports {bin_valid bin_prim_id* bin_vtx0* bin_vtx1* bin_vtx2* bin_rect*}]
set_input_delay  {*}$core -max 300 $binner_inputs
set_input_delay  {*}$core -min   0 $binner_inputs
set_output_delay {*}$core -max 380 [get_ports bin_ready]
set_output_delay {*}$core -min   0 [get_ports bin_ready]

# -----------------------------------------------------------------------------
# L2 write ports
# -----------------------------------------------------------------------------

set write_outputs [get_ports {wr*_valid wr*_addr* wr*_data*}]
set_input_delay  {*}$core -max 350 [get_ports wr*_ready]
set_input_delay  {*}$core -min   0 [get_ports wr*_ready]
set_output_delay {*}$core -max 380 $write_outputs
set_output_delay {*}$core -min   0 $write_outputs

# -----------------------------------------------------------------------------
# AXI4-Lite port
# -----------------------------------------------------------------------------

set axil [at_mean_arrival axil_clk]
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb*
                            axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready
                             axil_rvalid axil_rdata* axil_rresp* axil_irq axil_aresetn}]
set_input_delay  {*}$axil -max 690 $axil_inputs
set_input_delay  {*}$axil -min   0 $axil_inputs
set_output_delay {*}$axil -max 690 $axil_outputs
set_output_delay {*}$axil -min   0 $axil_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -max 300 $scan_inputs
set_input_delay  {*}$core -min   0 $scan_inputs
set_output_delay {*}$core -max 380 [get_ports scan_out*]
set_output_delay {*}$core -min   0 [get_ports scan_out*]
