# ============================================================================
# floorplan_lp.tcl : stage 2 on a released floorplan
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set_wire_values

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Geometry of the released level
# ----------------------------------------------------------------------------

# The outline, macro slots, lane places and TSV field are copied, not sized
# again from this netlist's area, so that they stay exactly those of 1.2.
set released $::env(RELEASED_FLOORPLAN)
foreach name {measure.json geometry.json geometry.tcl} {
  file copy -force $released/$name $build/$name
}
source $build/geometry.tcl

if {$level eq "plc_top"} {
  set lane_master [[ord::get_db] findMaster plc_lane]
  set lane_size [list [expr {double([$lane_master getWidth]) / $dbu}] \
                      [expr {double([$lane_master getHeight]) / $dbu}]]
  set handle [open $build/geometry.json]
  set text [read $handle]
  close $handle
  if {![regexp {"lane":\s*\{\s*"width":\s*([0-9.]+),\s*"height":\s*([0-9.]+)} $text -> width height]} {
    error "floorplan_lp: no lane outline in $released/geometry.json"
  }
  if {abs([lindex $lane_size 0] - $width) > 1e-3 || abs([lindex $lane_size 1] - $height) > 1e-3} {
    error "floorplan_lp: the lane view is $lane_size um, the released floorplan $width x $height um"
  }
}

# ----------------------------------------------------------------------------
# Outline, tracks, macros or lanes
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

if {$level eq "plc_lane"} {
  source $flow_dir/macros_lane.tcl
} else {
  source $flow_dir/lanes_top.tcl
  source $flow_dir/channels_top.tcl
}

# ----------------------------------------------------------------------------
# Taps, pins and scan flops
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/taps_short_rows.tcl

# The pin commands are written afresh from this netlist's port order and
# must match the released ones line for line
exec python3 $flow_dir/pins.py $build/geometry.json $build/measure.json \
  --netlist $::env(NETLIST) --tcl $build/pins.tcl --json $build/pins.json >@ stdout 2>@ stderr
if {[catch {exec cmp $build/pins.tcl $released/pins.tcl} difference]} {
  error "floorplan_lp: pins differ from the released $released/pins.tcl: $difference"
}
source $build/pins.tcl

source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $flow_dir/pdn_[string map {plc_ {}} $level].tcl

# ----------------------------------------------------------------------------
# Register-file clock gates beside their pins
# ----------------------------------------------------------------------------

if {$level eq "plc_lane"} {
  source $flow_dir/rf_gates.tcl
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
