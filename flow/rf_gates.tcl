# ============================================================================
# rf_gates.tcl : register-file clock gates fixed beside their pins
# ============================================================================

# Each rclk and wclk pin has a gate of its own, which sits in the row piece
# that holds the pin, against the endcap at the macro's halo. Where both
# pins share a row, the second gate sits west of the first; a full row
# sends it to the nearest row piece within 3 um of the pin edge. The gates
# are fixed before global placement, so that the placer builds the enable
# logic round them and the gate to pin wire stays a few um.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Gates and their pins
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

set gated   {}
set ungated {}
foreach macro $macros {
  foreach pin {rclk wclk} {
    set iterm [$macro findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "rf_gates: [$macro getName]/$pin is not connected"
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend ungated "[$macro getName]/$pin"
      continue
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      error "rf_gates: the gate of [$macro getName]/$pin drives more than that pin"
    }
    lappend gated [list [$driver getInst] $iterm]
  }
}

if {[llength $gated] && [llength $ungated]} {
  error "rf_gates: [llength $ungated] register-file clock pins have no gate of their own, first [lindex $ungated 0]"
}
if {![llength $gated]} {
  puts "rf_gates: no register-file clock gates in the netlist; [llength $ungated] pins stay on the clock net"
  puts "summary: register-file clock gates: 0"
  return
}

# ----------------------------------------------------------------------------
# Free room in a row piece
# ----------------------------------------------------------------------------

# Instances already placed, by row, as {x_min x_max} in DBU
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Rightmost site in a row piece where a cell of the width fits, or ""
proc free_x {row width} {
  global taken site_width
  set box [$row getBBox]
  set used {}
  if {[dict exists $taken [$box yMin]]} { set used [dict get $taken [$box yMin]] }
  set x [expr {[$box xMax] - $width}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  while {$x >= [$box xMin]} {
    set clash {}
    foreach span $used {
      lassign $span low high
      if {$low < $x + $width && $high > $x} { set clash $span }
    }
    if {![llength $clash]} { return $x }
    set x [expr {[lindex $clash 0] - $width}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  }
  return ""
}

# Row pieces that end within reach west of the pin, nearest in y first
set reach [expr {round(3.0 * $dbu)}]
proc rows_beside {x y} {
  global block reach
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x || [$box xMax] < $x - $reach} continue
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend pieces [list $row [expr {abs($middle - $y)}]]
  }
  return [lmap entry [lsort -real -index 1 $pieces] {lindex $entry 0}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set farthest 0.0
foreach entry $gated {
  lassign $entry gate iterm
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set width [[$gate getMaster] getWidth]

  # At most three rows away
  set placed 0
  foreach row [lrange [rows_beside $pin_x $pin_y] 0 5] {
    set x [free_x $row $width]
    if {$x eq ""} continue
    set box [$row getBBox]
    $gate setOrient [$row getOrient]
    $gate setLocation $x [$box yMin]
    $gate setPlacementStatus FIRM
    dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
    set placed 1
    break
  }
  if {!$placed} {
    error "rf_gates: no room beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName] for [$gate getName]"
  }

  set gate_box [$gate getBBox]
  set distance [expr {(abs($pin_x - [$gate_box xMax]) + abs($pin_y - ([$gate_box yMin] + [$gate_box yMax]) / 2.0)) \
    / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  puts [format "rf_gates: %-60s %-20s at %8.3f %8.3f, %5.2f um from %s/%s" [$gate getName] \
    [[$gate getMaster] getName] [expr {double([$gate_box xMin]) / $dbu}] [expr {double([$gate_box yMin]) / $dbu}] \
    $distance [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

puts [format "summary: register-file clock gates: %d fixed beside their pins, farthest %.2f um" \
  [llength $gated] $farthest]
