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
# it too. Supply pins are the M9 straps. M8 and M9 alternate VSS and VDD
# every 5.4 um, and their spacing keeps the pitch even.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.800 -pitch 10.800 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 3.800 -pitch 10.800 -offset 4.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches keep the V6 and V8 arrays to the spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes: M7 and M8 straps of their own over each lane
# ----------------------------------------------------------------------------

# Offsets place the first strap's centre line, counted from the lane's
# lower-left corner. Every lane, mirrored or not, has its M6 pin pairs at
# y = 2.529 + 5.4 k (VSS below VDD) and its pin centres on x = 59.184, so
# the straps below land on the same pins in all eight. The halo stops the top's rails and M5/M6 straps at the lanes'
# placement halo, which leaves the router room to reach past their ends.
define_pdn_grid -name lanes -macro -cells {plc_lane} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}

# Sign-off draws each lane's current at the centre of every pin shape. The
# VDD strap sits on that centre line, with a VSS strap on either side of it,
# so no current runs along the 1.3 ohm/um pins to reach a via.
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -pitch 10.800 -offset 59.184 \
  -nets VDD -number_of_straps 1
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -pitch 1.472 -offset 58.448 \
  -nets VSS -number_of_straps 2
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.192 -pitch 10.800 -offset 10.216

# One M8 pair over every M6 pin pair, each strap 0.31 um off its pin, so the
# current climbs from the pins through short M7 pieces
add_pdn_stripe -grid lanes -layer M8 -width 1.600 -spacing 1.000 -pitch 5.400 -offset 1.565

add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

pdngen
