# ============================================================================
# floorplan.tcl : stage 2, outline, macros, pins, scan flops and grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set_wire_values

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Measurements for the geometry
# ----------------------------------------------------------------------------

proc um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area  0.0
set scan_delta 0.0
set macro_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macro_count [$master getName]
    continue
  }
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    set scan_delta [expr {$scan_delta + [um2 $twin] - [um2 $master]}]
  }
}

set macros {}
dict for {name count} $macro_count {
  set master [$db findMaster $name]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { incr pins }
  }
  lappend macros [format {{"master": "%s", "count": %d, "width": %.3f, "height": %.3f, "pins": %d}} \
    $name $count [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] $pins]
}

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [format {{"name": "%s", "direction": "%s"}} \
    [$bterm getName] [string tolower [$bterm getIoType]]]
}

set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set measure [list \
  [format {"level": "%s"} $level] \
  [format {"cell_area": %.3f} $cell_area] \
  [format {"scan_area_delta": %.3f} $scan_delta] \
  [format {"macros": [%s]} [join $macros {, }]] \
  [format {"tap": {"width": %.3f, "height": %.3f}} \
    [expr {double([$tap getWidth]) / $dbu}] [expr {double([$tap getHeight]) / $dbu}]] \
  [format {"ports": [%s]} [join $ports ",\n  "]]]

# The top also needs the lane outline, its ports and which lane inputs are
# driven by one net shared between lanes (a broadcast)
if {$level eq "plc_top"} {
  set lane_master [$db findMaster plc_lane]
  set lane_ports {}
  foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    lappend lane_ports [format {{"name": "%s", "direction": "%s"}} \
      [$mterm getName] [string tolower [$mterm getIoType]]]
  }
  set lanes_of_net {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "plc_lane"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} continue
      dict lappend lanes_of_net [$net getName] [[$iterm getMTerm] getName]
    }
  }
  set shared {}
  dict for {net pins} $lanes_of_net {
    if {[llength $pins] > 1} {
      foreach pin $pins { dict set shared $pin 1 }
    }
  }
  set quoted {}
  foreach pin [dict keys $shared] { lappend quoted "\"$pin\"" }
  lappend measure \
    [format {"lane": {"width": %.3f, "height": %.3f}} \
      [expr {double([$lane_master getWidth]) / $dbu}] [expr {double([$lane_master getHeight]) / $dbu}]] \
    [format {"lane_ports": [%s]} [join $lane_ports ",\n  "]] \
    [format {"shared_ports": [%s]} [join $quoted ", "]]
}

set handle [open $build/measure.json w]
puts $handle "\{\n[join $measure ",\n"]\n\}"
close $handle

exec python3 $flow_dir/floorplan.py $build/measure.json \
  --json $build/geometry.json --tcl $build/geometry.tcl >@ stdout 2>@ stderr
source $build/geometry.tcl

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

if {$level eq "plc_lane"} {
  source $flow_dir/macros_lane.tcl
} else {
  source $flow_dir/lanes_top.tcl
}

# ----------------------------------------------------------------------------
# Taps, pins and scan flops
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/taps_short_rows.tcl

exec python3 $flow_dir/pins.py $build/geometry.json $build/measure.json \
  --netlist $::env(NETLIST) --tcl $build/pins.tcl --json $build/pins.json >@ stdout 2>@ stderr
source $build/pins.tcl

source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $flow_dir/pdn_[string map {plc_ {}} $level].tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
