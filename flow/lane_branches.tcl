# ============================================================================
# lane_branches.tcl : clock trunk up the spine and one branch a lane
# ============================================================================

# The trunk climbs the spine's centre line from the clk port with one
# buffer at the height of each row's lane clock pins. Each lane's branch
# leaves its row's trunk buffer through a chain of delay buffers and ends
# in a driver beside the lane's clk pin. The chains and the delay at the
# root of the top's own tree are set so that every lane's registers (pin
# arrival plus the insertion that its timing view gives) and the top's
# registers meet at one mean arrival at SS.

set trunk_master  BUFx12f_ASAP7_75t_L
set driver_master BUFx8_ASAP7_75t_L
set balance_step  8.0
set pin_offset    3.0

set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]

source $flow_dir/branches.tcl

# ----------------------------------------------------------------------------
# Trunk, one buffer a row
# ----------------------------------------------------------------------------

set port_box [$clock_port getBBox]
set trunk_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

set rows {}
foreach iterm $lane_clock_pins {
  set name [[$iterm getInst] getName]
  regexp {u_lane_([0-9]+)} $name -> index
  dict lappend rows [expr {$index / 2}] $iterm
}

set trunk_input $port_net
set trunk_of_row {}
foreach row [lsort -integer [dict keys $rows]] {
  set ys {}
  foreach iterm [dict get $rows $row] {
    set box [$iterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set tap_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set trunk [new_buffer $trunk_master clock_trunk_$row $trunk_x $tap_y $trunk_input]
  dict set trunk_of_row $row $trunk
  set trunk_input [output_net $trunk]
  puts [format "lane_branches: trunk buffer of row %d at (%.1f, %.1f)" $row $trunk_x $tap_y]
}

# ----------------------------------------------------------------------------
# One branch a lane, ending beside its pin
# ----------------------------------------------------------------------------

# The driver stands in the spine, pin_offset from its edge, at the pin's
# height. u_lane_4's pin lies across the TSV field and is reached from the
# spine's west edge too.
source $build/geometry.tcl
lassign $spine spine_west spine_east
set ::branches {}
dict for {row members} $rows {
  foreach iterm $members {
    set lane [$iterm getInst]
    set box  [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set driver_x [expr {$pin_x < $trunk_x ? $spine_west + $pin_offset : $spine_east - $pin_offset}]
    set name [$lane getName]
    set driver [new_buffer $driver_master clock_branch_$name $driver_x $pin_y \
      [output_net [dict get $trunk_of_row $row]]]
    $iterm connect [output_net $driver]
    dict set ::branches $name [list $driver {}]
  }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

estimate_parasitics -placement
lassign [arrival_spread [register_clock_pins] SS] - top_mean -
set lane_means {}
dict for {name branch} $::branches {
  dict set lane_means $name [lane_mean $name]
}
set goal [tcl::mathfunc::max $top_mean {*}[dict values $lane_means]]
puts [format "lane_branches: top registers %.1f ps, goal %.1f ps" $top_mean $goal]

# The top's own tree hangs on the trunk, at the highest row whose tap still
# leaves its registers within one balance step of the goal, with its root
# buffer moved beside that tap. Lanes above that row then share the trunk's buffers with
# the top's registers, so that in flat timing the OCV of the shared part
# cancels between a lane register that sets the port budgets and the
# top's port registers.
set root_input NULL
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [$inst getName]]} {
    set root_input $iterm
  }
}
set root_net $port_net
set root_tap port
if {$root_input ne "NULL"} {
  set root_inst [$root_input getInst]
  foreach row [lsort -integer [dict keys $trunk_of_row]] {
    set trunk [dict get $trunk_of_row $row]
    set place [$root_inst getLocation]
    $root_input disconnect
    $root_input connect [output_net $trunk]
    lassign [$trunk getLocation] trunk_x trunk_y
    $root_inst setLocation [expr {$trunk_x + [[$trunk getMaster] getWidth]}] $trunk_y
    estimate_parasitics -placement
    lassign [arrival_spread [register_clock_pins] SS] - tapped_mean -
    if {$tapped_mean > $goal + $balance_step} {
      $root_input disconnect
      $root_input connect $root_net
      $root_inst setLocation {*}$place
      break
    }
    set root_net [output_net $trunk]
    set root_tap "row $row"
    set top_mean $tapped_mean
  }
}
puts [format "lane_branches: top's tree on the trunk at %s, top registers %.1f ps" $root_tap $top_mean]

# The rest of the way to the goal is made up by delay buffers ahead of the
# tree's root buffer
set root_delays 0
while {$top_mean < $goal - $balance_step && $root_input ne "NULL"} {
  set root_inst [$root_input getInst]
  set box [$root_inst getBBox]
  set delay [new_buffer $delay_master clock_root_delay_$root_delays \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $root_net]
  $root_input disconnect
  $root_input connect [output_net $delay]
  set root_input [$delay findITerm A]
  incr root_delays
  estimate_parasitics -placement
  lassign [arrival_spread [register_clock_pins] SS] - top_mean -
}
puts [format "lane_branches: %d delay buffers at the top's root, top registers %.1f ps" \
  $root_delays $top_mean]
set goal [expr {max($goal, $top_mean)}]

# Each branch grows until its lane reaches the goal, and then keeps the
# chain length and driver size that come nearest to it
dict for {name branch} $::branches {
  while {[lane_mean $name] < $goal} {
    lengthen_branch $name
  }
  lassign [trim_branch $name $goal] step master mean
  puts [format "lane_branches: %s, %d delay buffers, driver %s, registers' mean %.1f ps (goal %.1f)" \
    $name [llength [lindex [dict get $::branches $name] 1]] $master $mean $goal]
}

foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|branch|delay|root_delay)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
