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

# A register that captures the rec_ or stat_ outputs of the lanes of one
# row is a station register of that row too. Left to placement, it went
# where the signal is used: the return registers of u_lane_6's stat_busy
# and rec_credit sat 270 um south of the lane's pins, and the top's wire
# took 38 ps over the lane's 280 ps output budget (flat check, run T17).
# The search goes through buffers, inverters and one gate.
proc receiving_registers {iterm} {
  set found {}
  set nets [list [list [$iterm getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net gates
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master]} {
        if {[[$load getMTerm] getName] eq "D"} { lappend found $inst }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      set logic [expr {![regexp {^(BUF|INV)} $master]}]
      if {$logic && $gates >= 1} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend nets [list [$out getNet] [expr {$gates + $logic}]] }
      }
    }
  }
  return $found
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "plc_lane"} continue
  regexp {u_lane_([0-9]+)} [$lane getName] -> index
  set row [expr {$index / 2}]
  foreach iterm [$lane getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {![regexp {^(rec_|stat_)} [[$iterm getMTerm] getName]]} continue
    foreach register [receiving_registers $iterm] {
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

# ----------------------------------------------------------------------------
# Write-port registers near the north edge
# ----------------------------------------------------------------------------

# The write ports' 380 ps output budget is counted from the block's mean
# clock, which a lane register sets in flat timing, so the ports get little
# credit for a clock path shared with their registers. Each register that
# drives a wr*_ port, with the inverter behind its QN, is therefore fenced
# across the spine near the north edge, and the rest of the wire falls on
# the register's input. The fence stands port_fence_inset inside the edge:
# right at the pins, the wr*_ready inputs reach the same registers over so
# little wire that hold repair pads them past their setup.
set port_fence_inset 20.0
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^wr[0-9]+_} [$bterm getName]]} continue
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[regexp {^SDF} $master]} {
      foreach inst [concat $chain $driver] { dict set port_cells [$inst getName] 1 }
      break
    }
    if {![regexp {^(BUF|INV)} $master]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

set area 0.0
foreach name [dict keys $port_cells] {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign $core_area - - - core_north
set height [expr {max($fence_min_height, $area / $fence_density / $spine_width)}]
set region [odb::dbRegion_create $block write_ports]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round($spine_west * $dbu)}] [expr {round(($core_north - $port_fence_inset - $height) * $dbu)}] \
  [expr {round($spine_east * $dbu)}] [expr {round(($core_north - $port_fence_inset) * $dbu)}]
set group [odb::dbGroup_create $region write_ports]
foreach name [dict keys $port_cells] {
  $group addInst [$block findInst $name]
}
puts [format "stations_top: write ports, %d cells (%.1f um2) in %.1f x %.1f um, %.1f um inside the north edge" \
  [dict size $port_cells] $area $spine_width $height $port_fence_inset]

# ----------------------------------------------------------------------------
# Allocator beside the write ports
# ----------------------------------------------------------------------------

# The Architecture places the allocator at the north end, where the rows'
# chunk_ ports meet it: row 3 takes its grants straight from the
# allocator's registers, and the rows below through stations. Left to
# placement, it spread over the middle of the spine (y 107 to 308 um), and
# row 3's chunk_addr wire took 7 ps over the lanes' 300 ps input budget
# (flat check, run T18). It is fenced across the spine just south of the
# write-port fence, at the same density.
set alloc_gap 2.16
set alloc_cells {}
set area 0.0
foreach inst [$block getInsts] {
  if {![string match u_alloc.* [$inst getName]]} continue
  lappend alloc_cells $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![llength $alloc_cells]} {
  error "stations_top: no cell of u_alloc to fence"
}
set alloc_top [expr {$core_north - $port_fence_inset - $height - $alloc_gap}]
set alloc_height [expr {max($fence_min_height, $area / $fence_density / $spine_width)}]
set region [odb::dbRegion_create $block allocator]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round($spine_west * $dbu)}] [expr {round(($alloc_top - $alloc_height) * $dbu)}] \
  [expr {round($spine_east * $dbu)}] [expr {round($alloc_top * $dbu)}]
set group [odb::dbGroup_create $region allocator]
foreach inst $alloc_cells {
  $group addInst $inst
}
puts [format "stations_top: allocator, %d cells (%.1f um2) in %.1f x %.1f um, top edge at y %.1f" \
  [llength $alloc_cells] $area $spine_width $alloc_height $alloc_top]
