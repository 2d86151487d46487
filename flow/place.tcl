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

# The lane's cells fill 52% of the room that macros and halos leave, and a
# target of 0.56 leaves them little room to bunch at the register files'
# corners, where the first global routes overflowed at 0.60. The top's fill
# little of the spine, and a high target keeps them near its pins.
set density [expr {$level eq "plc_lane" ? 0.56 : 0.55}]

# ----------------------------------------------------------------------------
# First placement, then scan chains by location
# ----------------------------------------------------------------------------

if {$level eq "plc_top"} {
  source $build/geometry.tcl
  source $flow_dir/stations_top.tcl
}

# The lane's first global routes overflowed by a few tracks at the register
# files' corners and over them on M6, so its placer also spreads cells where
# its own route estimate is short of tracks.
set routability [expr {$level eq "plc_lane" ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $density
source $flow_dir/scan_stitch.tcl

# Every input but the clock meets a buffer before any logic. buffer_ports
# passed over some inputs that drove logic, so each is buffered here, and
# the buffers are kept from timing repair, which removed some of them again.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^BUF} [[$first getMaster] getName]]} {
    set_dont_touch [get_cells [$first getName]]
    continue
  }
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "place: $port_buffers input ports buffered"
global_placement -incremental -timing_driven {*}$routability -density $density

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
