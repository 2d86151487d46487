# ============================================================================
# taps_short_rows.tcl : a tap in every row piece that has none
# ============================================================================

# tapcell leaves row pieces beside macros without a tap when they are shorter
# than its tap step. A tap is added at the middle of each such piece, so that
# no cell placed there is beyond the tap distance.

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  set in_row {}
  if {[dict exists $tapped [$box yMin]]} {
    set in_row [dict get $tapped [$box yMin]]
  }
  foreach tap $in_row {
    lassign $tap x_min x_max
    if {$x_min >= [$box xMin] && $x_max <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap} continue
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
  set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
}
puts "taps_short_rows: $added taps added"
