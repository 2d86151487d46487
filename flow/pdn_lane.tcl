# ============================================================================
# pdn_lane.tcl : lane power grid, M1/M2 rails and M5/M6 straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid, supply pins on M6
# ----------------------------------------------------------------------------

define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.160 -spacing 0.096 -pitch 10.800 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros, supply straps on M4 under the M5 straps
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -halo {1.08 1.08 1.08 1.08} \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
