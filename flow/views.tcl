# ============================================================================
# views.tcl : lane abstract and one timing view per session
# ============================================================================

# Run once for each corner. With one corner loaded the view gets that
# corner's clock-to-output. lane_views leaves the clock port's driving cell
# out of the SDC, since the view writer would add its delay to every arc.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)

read_libraries $corner
read_db $build/$::env(VIEW_STAGE).odb

set ::lane_views 1
read_constraints
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name plc_lane_$corner -cell_name plc_lane $build/plc_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/plc_lane.lef
}
