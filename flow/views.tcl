# ============================================================================
# views.tcl : a level's abstract and one timing view per session
# ============================================================================

# Run once for each corner. With one corner loaded the view gets that
# corner's clock-to-output. lane_views leaves the lane's clock port driving
# cell out of the SDC, since the view writer would add its delay to every
# arc. A view of a routed level times its built tree on extracted wires, so
# that its clock paths carry the level's own insertion.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set stage  $::env(VIEW_STAGE)

read_libraries $corner
read_db $build/$stage.odb

set ::lane_views 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_constraints
set_wire_values
if {$stage eq "6_final"} {
  read_spef $build/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
