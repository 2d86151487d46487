# ============================================================================
# place.tcl : stage 3, global placement, scan stitching and legal placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_db $build/2_floorplan.odb
read_constraints
set_wire_values
set_dont_use $dont_use_cells

set_routing_resources

# The lane's cells fill 52% of the room that macros and halos leave; the
# top's fill little of the spine, and a high target keeps them near its pins
set density [expr {$level eq "plc_lane" ? 0.60 : 0.55}]

# ----------------------------------------------------------------------------
# First placement, then scan chains by location
# ----------------------------------------------------------------------------

if {$level eq "plc_top"} {
  source $build/geometry.tcl
  source $flow_dir/stations_top.tcl
}

global_placement -timing_driven -density $density
source $flow_dir/scan_stitch.tcl

# Every switching input meets a buffer before any logic; the clock and the
# inputs under case analysis are left out. Timing repair would otherwise
# remove some of them again.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^input[0-9]+$} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_placement -incremental -timing_driven -density $density

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/report_place.tcl

write_db  $build/3_place.odb
write_def $build/3_place.def
