# ============================================================================
# gated_tree.tcl : early sinks on trees of their own, through gates
# ============================================================================

# As early_tree.tcl, except that the macro tree's sinks are the register
# files' clock gates while its lead is measured at the register-file pins
# behind them, so that those pins keep the arrival of the ungated lane.
#
# The gates add about 75 ps at SS, and the tree builder's macro tree (four
# buffers deep from the port) left the pins 44 ps ahead of the flops at
# best (run LL1). The macro tree is therefore built by hand and two levels
# shallower: its root feeds one buffer for each row of register files,
# which drives that row's gates on one trunk.

set lead_step     6.0
set early_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The macro branch's three buffers may be SLVT, whose 15 to 20% less delay
# than LVT the gates need to keep the branch early
set row_buffer    BUFx16f_ASAP7_75t_SL
set macro_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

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
  error "gated_tree: the clock port drives no root buffer"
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

# One buffer for the sinks south of the lane's middle and one for those
# north of it, each at the centre of its sinks
proc row_tree {kind net sinks} {
  global block dbu row_buffer
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0}]
  set rows {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set row [expr {[$box yMin] < $middle ? "south" : "north"}]
    dict lappend rows $row $iterm
  }
  dict for {row members} $rows {
    set x 0.0
    set y 0.0
    foreach iterm $members {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + [$box xMin] / double($dbu)}]
      set y [expr {$y + [$box yMin] / double($dbu)}]
    }
    set count [llength $members]
    set buffer [new_buffer $row_buffer early_${kind}_$row [expr {$x / $count}] [expr {$y / $count}] $net]
    set row_net [[$buffer findITerm Y] getNet]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $row_net
    }
    puts "gated_tree: $count $kind sinks on the $row row buffer"
  }
}

proc early_tree {kind sinks measured lead} {
  global block db root_net port_net root_x root_y tree_buffers tree_skew lead_step early_buffers macro_buffers
  set early_root [new_buffer BUFx12f_ASAP7_75t_L early_${kind}_root $root_x $root_y $root_net]
  set early_net  [[$early_root findITerm Y] getNet]
  foreach iterm $sinks {
    $iterm connect $early_net
  }
  if {$kind eq "macro"} {
    row_tree $kind $early_net $sinks
  } else {
    clock_tree_synthesis -clk_nets [$early_net getName] -buf_list $tree_buffers \
      -max_skew $tree_skew -no_inverters -apply_ndr none
  }
  estimate_parasitics -placement

  # Delay buffers while the sinks are more than a step early, then the
  # root's size and its feed for the rest
  lassign [arrival_spread [register_clock_pins] SS] - register_mean -
  set goal [expr {$register_mean - $lead}]
  set delays 0
  while {[mean_arrival $measured] < $goal - $lead_step} {
    set input [[$early_root findITerm A] getNet]
    set delay [new_buffer BUFx4_ASAP7_75t_L early_${kind}_delay_$delays $root_x $root_y $input]
    [$early_root findITerm A] disconnect
    [$early_root findITerm A] connect [[$delay findITerm Y] getNet]
    incr delays
    estimate_parasitics -placement
  }

  # The last delay buffer may also be left out. A delay buffer moves the
  # sinks by about 20 ps, which the root's sizes cannot always make up: in
  # run LL3 two delays left the port sinks 15 ps ahead for a lead of 25.
  if {$delays} {
    set last  [$block findInst early_${kind}_delay_[expr {$delays - 1}]]
    set feeds [list [[$last findITerm Y] getNet] [[$last findITerm A] getNet]]
  } else {
    set feeds [list $root_net $port_net]
  }
  set best {}
  foreach feed $feeds {
    [$early_root findITerm A] disconnect
    [$early_root findITerm A] connect $feed
    foreach master [expr {$kind eq "macro" ? $macro_buffers : $early_buffers}] {
      $early_root swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $measured] - $goal)}]
      if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $master $feed] }
    }
  }
  lassign $best miss master feed
  [$early_root findITerm A] disconnect
  [$early_root findITerm A] connect $feed
  $early_root swapMaster [$db findMaster $master]
  if {$delays && $feed ne [[$last findITerm Y] getNet]} {
    set unused [[$last findITerm Y] getNet]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $unused
    incr delays -1
  }
  estimate_parasitics -placement

  lassign [arrival_spread [register_clock_pins] SS] - register_mean -
  puts [format "gated_tree: %d %s sinks on %s, %d delay buffers, root %s, mean %.1f ps at %d pins\
    against registers %.1f ps, lead %.1f ps for %.1f" [llength $sinks] $kind [$feed getName] $delays $master \
    [mean_arrival $measured] [llength $measured] $register_mean \
    [expr {$register_mean - [mean_arrival $measured]}] $lead]
}

early_tree macro $macro_sinks $macro_pins 60.0
early_tree port  $port_pins   $port_pins  25.0

foreach inst [$block getInsts] {
  if {[string match early_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
