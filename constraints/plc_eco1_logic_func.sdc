# =============================================================================
# plc_eco1_logic_func.sdc : ECO 1 logic, synthesized alone
# =============================================================================

# Only the mapping of the new logic is taken from this run. The ECO top is
# timed with plc_top_func.sdc, so the budgets below are rough shares of the
# cycle around the new logic.

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 250 [get_ports clk]

set_input_delay  -clock clk 60 [get_ports {south_rst config_load_n bin_valid bin_ready_next}]
set_input_delay  -clock clk 60 [get_ports {read_ready_n axil_* read_index* write_ready_n write_index*}]
set_input_delay  -clock clk 40 [get_ports {read_data_next* read_error_next write_error_next}]
set_output_delay -clock clk 40 [all_outputs]
