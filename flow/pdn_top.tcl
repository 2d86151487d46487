# ============================================================================
# pdn_top.tcl : top power grid, M9 straps to lane M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: rails and M5/M6 under the top's logic, M7 to M9 over everything
# ----------------------------------------------------------------------------

# The lanes' abstracts block M1 to M6, so the rails and the M5/M6 straps stop
# at the lane edges. The TSV field blocks every layer and the straps stop at
# it too. Supply pins are the M9 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches keep the V6 and V8 arrays to the spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes: their M6 supply pins under the M7 straps
# ----------------------------------------------------------------------------

# The halo stops the top's rails and M5/M6 straps at the lanes' placement
# halo. Straps that ended at the lane edge left the router no room to reach
# the lanes' M6 pins past their ends.
define_pdn_grid -name lanes -macro -cells {plc_lane} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
