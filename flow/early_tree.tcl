# ============================================================================
# early_tree.tcl : early clock sinks on trees of their own
# ============================================================================

# Each kind of early sink gets a small tree of its own, which leaves the
# register tree at the net of its root buffer. It adds one load there,
# beside the root buffer, and disturbs the register tree no further. Delay
# buffers ahead of an early tree, the size of its root, and a feed from the
# port's net ahead of the root buffer set its lead over the other flops'
# mean arrival at SS.

set lead_step     6.0
set early_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Branch point: the net of the register tree's root buffer
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm clk] getNet]
set root NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq "NULL"} {
  error "early_tree: the clock port drives no root buffer"
}
set root_net [[$root findITerm Y] getNet]
set root_box [$root getBBox]
set root_x   [expr {[$root_box xMax] / double($dbu)}]
set root_y   [expr {[$root_box yMin] / double($dbu)}]

proc new_buffer {master name x y input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block early_clock_${name}]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [clock_arrival $pin SS]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# ----------------------------------------------------------------------------
# One early tree, built and set to its lead
# ----------------------------------------------------------------------------

proc early_tree {kind sinks lead} {
  global block db root_net port_net root_x root_y tree_buffers tree_skew lead_step early_buffers
  set early_root [new_buffer BUFx12f_ASAP7_75t_L early_${kind}_root $root_x $root_y $root_net]
  set early_net  [[$early_root findITerm Y] getNet]
  foreach iterm $sinks {
    $iterm connect $early_net
  }
  clock_tree_synthesis -clk_nets [$early_net getName] -buf_list $tree_buffers \
    -max_skew $tree_skew -no_inverters -apply_ndr none
  estimate_parasitics -placement

  # Delay buffers while the sinks are more than a step early, then the
  # root's size and its feed for the rest
  lassign [arrival_spread [register_clock_pins] SS] - register_mean -
  set goal [expr {$register_mean - $lead}]
  set delays 0
  while {[mean_arrival $sinks] < $goal - $lead_step} {
    set input [[$early_root findITerm A] getNet]
    set delay [new_buffer BUFx4_ASAP7_75t_L early_${kind}_delay_$delays $root_x $root_y $input]
    [$early_root findITerm A] disconnect
    [$early_root findITerm A] connect [[$delay findITerm Y] getNet]
    incr delays
    estimate_parasitics -placement
  }

  set first [$block findInst [expr {$delays ? "early_${kind}_delay_0" : "early_${kind}_root"}]]
  set feeds [expr {$delays ? [list [[$first findITerm A] getNet]] : [list $root_net $port_net]}]
  set best {}
  foreach feed $feeds {
    [$first findITerm A] disconnect
    [$first findITerm A] connect $feed
    foreach master $early_buffers {
      $early_root swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $sinks] - $goal)}]
      if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $master $feed] }
    }
  }
  lassign $best miss master feed
  [$first findITerm A] disconnect
  [$first findITerm A] connect $feed
  $early_root swapMaster [$db findMaster $master]
  estimate_parasitics -placement

  lassign [arrival_spread [register_clock_pins] SS] - register_mean -
  puts [format "early_tree: %d %s sinks on %s, %d delay buffers, root %s, mean %.1f ps\
    against registers %.1f ps" [llength $sinks] $kind [$feed getName] $delays $master \
    [mean_arrival $sinks] $register_mean]
}

early_tree macro $macro_pins 60.0
early_tree port  $port_pins  25.0

foreach inst [$block getInsts] {
  if {[string match early_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
