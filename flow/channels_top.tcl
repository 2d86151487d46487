# ============================================================================
# channels_top.tcl : no cells between stacked lanes
# ============================================================================

# The channels between lanes stacked one above the other carry the spine's
# wires, and the spare plan puts no cluster in them, so a cell placed there
# lies out of every cluster's reach. Each channel up to the spare plan's
# 12 um gets a soft placement blockage, since the rows in it keep their tap
# and end cells.
set channel_limit 12.0

set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "plc_lane"} continue
  set box [$inst getBBox]
  lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set channels 0
foreach lower $lane_boxes {
  foreach upper $lane_boxes {
    set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
    set x_min [expr {max([lindex $lower 0], [lindex $upper 0])}]
    set x_max [expr {min([lindex $lower 2], [lindex $upper 2])}]
    if {$gap <= 0 || $gap > $channel_limit * $dbu || $x_max <= $x_min} continue
    set region [list [expr {double($x_min) / $dbu}] [expr {double([lindex $lower 3]) / $dbu}] \
                     [expr {double($x_max) / $dbu}] [expr {double([lindex $upper 1]) / $dbu}]]
    create_blockage -region $region -soft
    puts "channels_top: soft placement blockage $region"
    incr channels
  }
}
if {$channels != 6} {
  error "channels_top: expected 6 channels between stacked lanes, found $channels"
}
