# ============================================================================
# stations_top.tcl : spine stations fenced at their rows' lane pins
# ============================================================================

# Records, configuration and reset come up the spine through one station
# per row. A register that drives the rec_, cfg_ or rst_n pins of the lanes
# of one row only is a station register of that row. Each row above row 0
# gets a fence across the spine, centred on the row's lane pins and tall
# enough for its registers at half density; the root register at row 0 is
# left to placement beside the expander at the south end.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fence_density 0.5
set fence_min_height 5.4

set rows_of  {}
set pin_ys   {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "plc_lane"} continue
  regexp {u_lane_([0-9]+)} [$lane getName] -> index
  set row [expr {$index / 2}]
  foreach iterm [$lane getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(rec_|cfg_|rst_n)} [[$iterm getMTerm] getName]]} continue
    dict lappend pin_ys $row [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set register [driving_register $iterm]
    if {$register ne "NULL"} {
      dict set rows_of [$register getName] $row 1
    }
  }
}

set members {}
dict for {name rows} $rows_of {
  if {[dict size $rows] == 1} {
    dict lappend members [lindex [dict keys $rows] 0] $name
  }
}

lassign $spine spine_west spine_east
set spine_width [expr {$spine_east - $spine_west}]
foreach row [lsort -integer [dict keys $members]] {
  if {$row == 0} continue
  set names [dict get $members $row]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set height [expr {max($fence_min_height, $area / $fence_density / $spine_width)}]
  set ys [dict get $pin_ys $row]
  set centre [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]

  set region [odb::dbRegion_create $block "station_row_$row"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($spine_west * $dbu)}] [expr {round(($centre - $height / 2) * $dbu)}] \
    [expr {round($spine_east * $dbu)}] [expr {round(($centre + $height / 2) * $dbu)}]
  set group [odb::dbGroup_create $region "station_row_$row"]
  foreach name $names {
    $group addInst [$block findInst $name]
  }
  puts [format "stations_top: row %d, %d registers (%.1f um2) in %.1f x %.1f um at y %.1f" \
    $row [llength $names] $area $spine_width $height $centre]
}
