# ============================================================================
# branches.tcl : lane clock branches of the top, built and trimmed
# ============================================================================

# Sourced by lane_branches.tcl and by the detailed route stage. A branch is
# kept in ::branches as {driver chain}, by lane instance: the driver beside
# the lane's clk pin and the delay buffers ahead of it, first to last.

set delay_master BUFx4_ASAP7_75t_L
set driver_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc new_buffer {master name x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# The branches as the database holds them, by their instance names
proc read_branches {} {
  set block [ord::get_db_block]
  set ::branches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "plc_lane"} continue
    set name [$inst getName]
    set driver [$block findInst clock_branch_$name]
    if {$driver eq "NULL"} continue
    set chain {}
    for {set index 0} {[$block findInst clock_delay_${name}_$index] ne "NULL"} {incr index} {
      lappend chain [$block findInst clock_delay_${name}_$index]
    }
    dict set ::branches $name [list $driver $chain]
  }
}

# A lane's registers: its pin arrival plus the insertion of its view of the
# corner. With estimate set the wires are estimated from placement first.
proc lane_mean {name {estimate 1} {corner SS}} {
  if {$estimate} { estimate_parasitics -placement }
  set pin [get_pins $name/clk]
  return [expr {[clock_arrival $pin $corner] + [lane_insertion $corner [pin_slew $pin]]}]
}

# One delay buffer more or less, just ahead of the driver
proc lengthen_branch {name} {
  global delay_master
  lassign [dict get $::branches $name] driver chain
  set box [$driver getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [[$driver findITerm A] getNet]
  set delay [new_buffer $delay_master clock_delay_${name}_[llength $chain] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $input]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [output_net $delay]
  dict set ::branches $name [list $driver [concat $chain $delay]]
}

proc shorten_branch {name} {
  lassign [dict get $::branches $name] driver chain
  set delay [lindex $chain end]
  set input [[$delay findITerm A] getNet]
  set output [output_net $delay]
  [$driver findITerm A] disconnect
  $delay setDoNotTouch 0
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  [$driver findITerm A] connect $input
  dict set ::branches $name [list $driver [lrange $chain 0 end-1]]
}

# The chain length (one less, as it stands, or one more) and the driver
# size that bring a lane nearest to the goal at SS and to the top's
# registers at FF, whichever is further off. The top's tree runs on long
# wires, whose delay holds from SS to FF while cell delays shrink, so a
# balance at SS alone left the top's registers later than the lanes' at
# FF and cost the binner inputs that much hold in flat timing.
proc trim_branch {name goal {estimate 1}} {
  global driver_sizes
  if {$estimate} { estimate_parasitics -placement }
  lassign [arrival_spread [register_clock_pins] FF] - fast_goal -
  lassign [dict get $::branches $name] driver
  $driver setDoNotTouch 0
  set options {}
  set lengths [list 0 1]
  if {[llength [lindex [dict get $::branches $name] 1]]} { lappend lengths -1 }
  foreach step $lengths {
    if {$step == 1} { lengthen_branch $name }
    if {$step == -1} { shorten_branch $name }
    foreach master $driver_sizes {
      $driver swapMaster [[ord::get_db] findMaster $master]
      set slow_miss [expr {abs([lane_mean $name $estimate] - $goal)}]
      set fast_miss [expr {abs([lane_mean $name 0 FF] - $fast_goal)}]
      lappend options [list [expr {max($slow_miss, $fast_miss)}] $step $master]
    }
    if {$step == -1} { lengthen_branch $name } elseif {$step == 1} { shorten_branch $name }
  }
  lassign [lindex [lsort -real -index 0 $options] 0] miss step master
  if {$step == 1} { lengthen_branch $name }
  if {$step == -1} { shorten_branch $name }
  $driver swapMaster [[ord::get_db] findMaster $master]
  $driver setDoNotTouch 1
  foreach delay [lindex [dict get $::branches $name] 1] {
    $delay setDoNotTouch 1
  }
  return [list $step $master [lane_mean $name $estimate]]
}
