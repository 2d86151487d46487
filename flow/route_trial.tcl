# ============================================================================
# route_trial.tcl : trial global route of the placed level
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_db $build/3_place.odb
read_constraints
set_wire_values

set_routing_resources

file mkdir $build/reports
global_route -congestion_report_file $build/reports/route_trial_congestion.rpt \
  -allow_congestion -verbose
report_wire_length -net * -global_route -summary
