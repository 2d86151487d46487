# ============================================================================
# scan_stitch.tcl : scan chains stitched by clock gate and location
# ============================================================================

# Runs after a first global placement. Each level's own flops are cut into
# four bands across the pin edge, and each chain runs out from the pin edge
# through one half of its band and back through the other, so that both ends
# lie near the scan ports.
#
# Within each half the flops are grouped by the clock gate that drives them,
# and the chain snakes through one group before it moves to the next. Hold
# repair had to pad about three hops in ten between flops under different
# gates, and none between flops on one clock leaf.
#
# At the top, each lane chain also takes an even number of top flops near
# its u_scan_pipe_out register, between the lane's scan_out pin and that
# register, so that all chains come out about as long as the top's four own
# chains. That register is a scan flop (scan_swap.tcl): the piece starts on
# the net at its D pin and ends at its SI pin, so its D keeps the lane's
# scan_out in function mode. (Moving its D onto the piece's last flop, as
# first built, changed the next state of all 32 link registers, and
# sign-off's equivalence check failed on them, run F5.)
#
# Every SDFH has QN only, so each flop inverts. An inverter is added at the
# end of a top chain whose inversions would otherwise be odd, and every chain
# then shifts its input unchanged.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chains 4
set async_inputs {rst_n axil_rst_n}
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plc_lane"} { lappend lanes $inst }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]

if {$level eq "plc_lane"} {
  set first_bit 0
  set along_edge y
} else {
  set first_bit [expr {4 * [llength $lanes]}]
  set along_edge x
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The chain link register that a lane's scan_out net reaches through
# buffers and inverters, at its D pin, or NULL
proc link_register {net} {
  global scan_chain_links
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $scan_chain_links [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} { set next [[$inst findITerm Y] getNet] }
    }
    set net $next
  }
  return NULL
}

# A synchroniser's first stage samples an asynchronous input, directly or
# through buffers
proc first_stage {flop} {
  global async_inputs
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $async_inputs [$bterm getName]] >= 0} { return 1 }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set inputs [single_input [$driver getInst]]
    if {[llength $inputs] != 1} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# The clock gate that drives a flop, found back through buffers and
# inverters, or else the clock net at the root
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [$inst getName] }
    set net [[lindex [single_input $inst] 0] getNet]
  }
  return unknown
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flops with their location and clock domain
# ----------------------------------------------------------------------------

# Each entry is {inst away along domain x y}
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  if {[string match $scan_chain_links [$inst getName]]} continue
  lassign [center $inst] x y
  set domain [clock_domain $inst]
  dict incr domains $domain
  if {$along_edge eq "y"} {
    lappend flops [list $inst $x $y $domain $x $y]
  } else {
    lappend flops [list $inst $y $x $domain $x $y]
  }
}
set count [llength $flops]
if {$count < 2 * $chains} {
  error "scan_stitch: only $count scan flops"
}
puts "scan_stitch: $count scan flops under [dict size $domains] clock domains"

# ----------------------------------------------------------------------------
# Orderings
# ----------------------------------------------------------------------------

# Nearest neighbour first, where a flop under another clock domain counts
# domain_penalty farther away than it is. A strict grouping by domain doubled
# the chains' wire, because the groups overlap.
set domain_penalty [expr {int(20.0 * $dbu)}]

proc walk_by_domain {members start_x start_y} {
  global domain_penalty
  set order {}
  set here_x $start_x
  set here_y $start_y
  set here_domain {}
  while {[llength $members]} {
    set best 0
    set best_cost {}
    set index 0
    foreach member $members {
      set cost [expr {abs([lindex $member 4] - $here_x) + abs([lindex $member 5] - $here_y)}]
      if {[lindex $member 3] ne $here_domain} { incr cost $domain_penalty }
      if {$best_cost eq {} || $cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $member
    lassign $member inst away along here_domain here_x here_y
  }
  return $order
}

proc wire_of {order} {
  global dbu
  set length 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set step [lindex $order $index]
    set last [lindex $order [expr {$index - 1}]]
    incr length [expr {abs([lindex $step 4] - [lindex $last 4]) + abs([lindex $step 5] - [lindex $last 5])}]
  }
  return [expr {$length / $dbu}]
}

# The point on the pin edge level with the members' middle
proc edge_point {members} {
  global along_edge
  set sum 0
  foreach member $members { incr sum [lindex $member 2] }
  set middle [expr {$sum / [llength $members]}]
  return [expr {$along_edge eq "y" ? [list 0 $middle] : [list $middle 0]}]
}

proc domain_changes {order} {
  set changes 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index 3] ne [lindex $order [expr {$index - 1}] 3]} { incr changes }
  }
  return $changes
}

proc names_of {order} {
  set result {}
  foreach member $order { lappend result [lindex $member 0] }
  return $result
}

set report {}

# ----------------------------------------------------------------------------
# Lane chains at the top
# ----------------------------------------------------------------------------

# Each lane chain is as long as the lane's record says, plus the two
# u_scan_pipe links. Its share of top flops brings it up to the mean length
# of all chains, rounded down to an even count so that its parity is kept.
set appended 0
if {[llength $lanes]} {
  set lane_record [file join [file dirname $build] plc_lane scan_chains.txt]
  if {![file readable $lane_record]} {
    error "scan_stitch: no lane chain record $lane_record"
  }
  set lane_lengths {}
  set handle [open $lane_record]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "chain"} { dict set lane_lengths [lindex $line 1] [lindex $line 2] }
  }
  close $handle
  if {[dict size $lane_lengths] != 4} {
    error "scan_stitch: $lane_record holds [dict size $lane_lengths] chains, not 4"
  }

  set pipe_links 2
  set total $count
  dict for {bit length} $lane_lengths {
    incr total [expr {[llength $lanes] * ($length + $pipe_links)}]
  }
  set target [expr {($total + $first_bit + $chains - 1) / ($first_bit + $chains)}]
  set share {}
  dict for {bit length} $lane_lengths {
    set extra [expr {max(0, $target - $length - $pipe_links)}]
    dict set share $bit [expr {$extra - $extra % 2}]
    incr appended [expr {[llength $lanes] * [dict get $share $bit]}]
  }
  if {$appended > $count - 2 * $chains} {
    error "scan_stitch: the lane chains would take $appended of $count top flops"
  }
  puts "scan_stitch: chains of about $target flops, [dict values $share] top flops behind\
    each lane's chains 0 to 3"

  # Each flop goes to the nearest lane that still has room, taken in order
  # of distance over all pairs. A lane's place is that of its four output
  # link registers at the south end, where its share starts and ends, so
  # that no shift path crosses the spine twice. (Shares near the lanes'
  # pins gave 32 wires back to the south end, a global route overflow and
  # setup misses of 45 ps on them with scan_en free, run T21.)
  set pin_places {}
  foreach lane $lanes {
    set sum_x 0
    set sum_y 0
    foreach bit {0 1 2 3} {
      set link [link_register [[$lane findITerm "scan_out\[$bit\]"] getNet]]
      if {$link eq "NULL"} {
        error "scan_stitch: [$lane getName]/scan_out\[$bit\] feeds no link register"
      }
      set box [$link getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict set pin_places $lane [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
  }
  # The flops nearest the scan ports' edge stay with the level's own chains,
  # so that those chains still start and end near their ports. (Without
  # them, chain 32 ended on a row 2 station register, and its scan_out
  # missed the 380 ps budget by 6.5 ps in flat timing, run C8.)
  set reserved {}
  set index 0
  set ranked [lmap member $flops {list $index [lindex $member 1] [incr index]}]
  foreach member [lsort -integer -index 1 $ranked] {
    if {[dict size $reserved] >= 50 * $chains} break
    dict set reserved [lindex $member 0] 1
  }
  set pairs {}
  set index 0
  foreach member $flops {
    lassign $member inst away along domain x y
    if {[dict exists $reserved $index]} {
      incr index
      continue
    }
    foreach lane $lanes {
      lassign [dict get $pin_places $lane] pin_x pin_y
      lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $index $lane]
    }
    incr index
  }
  set room {}
  set members {}
  foreach lane $lanes {
    dict set room $lane [::tcl::mathop::+ {*}[dict values $share]]
    dict set members $lane {}
  }
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index lane
    if {[dict exists $taken $index] || [dict get $room $lane] == 0} continue
    dict set taken $index 1
    dict incr room $lane -1
    dict lappend members $lane [lindex $flops $index]
  }
  unset pairs
  set remaining {}
  set index 0
  foreach member $flops {
    if {![dict exists $taken $index]} { lappend remaining $member }
    incr index
  }
  set flops $remaining

  # One walk through the lane's share from its pins, cut into its four
  # chains in turn
  set lane_index 0
  foreach lane $lanes {
    lassign [dict get $pin_places $lane] pin_x pin_y
    set order [walk_by_domain [dict get $members $lane] $pin_x $pin_y]
    set start 0
    foreach bit {0 1 2 3} {
      set length [dict get $share $bit]
      set piece [lrange $order $start [expr {$start + $length - 1}]]
      incr start $length
      set port_bit [expr {4 * $lane_index + $bit}]

      # The net at the output link register's D pin feeds the piece, and
      # the piece's last flop, or with no piece that net, feeds the link
      # register's SI pin
      set link [link_register [[$lane findITerm "scan_out\[$bit\]"] getNet]]
      if {$link eq "NULL" || [$link findITerm SI] eq "NULL"} {
        error "scan_stitch: [$lane getName]/scan_out\[$bit\] feeds no link scan flop"
      }
      set previous [[$link findITerm D] getNet]
      if {![llength $piece]} {
        set si [$link findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        lappend report [list $port_bit 1 0 [list $link]]
        continue
      }
      foreach flop [names_of $piece] {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net [$flop findITerm QN] "[$flop getName]_scan_qn"]
      }
      set si [$link findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous

      # The record counts the link register too, now one of the level's
      # scan flops on this chain
      lappend report [list $port_bit [expr {[llength $piece] + 1}] 0 \
                        [concat [names_of $piece] [list $link]]]
      puts "scan_stitch: chain $port_bit, [llength $piece] top flops behind [$lane getName],\
        [domain_changes $piece] clock domain changes"
    }
    incr lane_index
  }
  set count [llength $flops]
}

# ----------------------------------------------------------------------------
# The level's own chains
# ----------------------------------------------------------------------------

set flops [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set outward [lrange $band 0 [expr {$half - 1}]]
  set back    [lrange $band $half end]
  set members [concat [walk_by_domain $outward {*}[edge_point $outward]] \
                      [lreverse [walk_by_domain $back {*}[edge_point $back]]]]
  set changes [domain_changes $members]
  set order [names_of $members]

  # Never end on a synchroniser's first stage: such a flop moves to the front
  for {set moves 0} {$moves < 4 && [first_stage [lindex $order end]]} {incr moves} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # --------------------------------------------------------------------------
  # Wiring
  # --------------------------------------------------------------------------

  set bit [expr {$first_bit + $chain}]
  set previous [net_of_port "scan_in\[$bit\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net [$flop findITerm QN] "[$flop getName]_scan_qn"]
  }

  # Trace scan_out back to its tie, counting inverters on the way
  set out_net    [net_of_port "scan_out\[$bit\]"]
  set inversions [llength $order]
  set sink_net   $out_net
  set sink       NULL
  set stage      [driver_of $out_net]
  while {$stage ne "NULL" && ![string match TIE* [[[$stage getInst] getMaster] getName]]} {
    set inst [$stage getInst]
    if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
    set sink     [lindex [single_input $inst] 0]
    set sink_net [$sink getNet]
    set stage    [driver_of $sink_net]
  }
  if {$stage eq "NULL"} {
    error "scan_stitch: scan_out\[$bit\] is not tied off"
  }
  set tie [$stage getInst]

  # Chain end, through an inverter where the inversions are odd
  set end_net  $previous
  set inverted [expr {$inversions % 2}]
  if {$inverted} {
    set last_box [[lindex $order end] getBBox]
    set inverter [odb::dbInst_create $block $inverter_master "scan_chain_${bit}_invert"]
    $inverter setLocation [$last_box xMax] [$last_box yMin]
    $inverter setPlacementStatus PLACED
    set end_net [odb::dbNet_create $block "scan_chain_${bit}_end"]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $end_net
  }

  # The tie comes off the path, and goes if nothing else uses it
  if {$sink eq "NULL"} {
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    $bterm disconnect
    $bterm connect $end_net
  } else {
    $sink disconnect
    $sink connect $end_net
  }
  if {[llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $sink_net
  }

  lappend report [list $bit [llength $order] $inverted $order]
  puts "scan_stitch: chain $bit, [llength $order] flops, $changes clock domain changes,\
    [wire_of $members] um between flops,\
    first [[lindex $order 0] getName], last [[lindex $order end] getName], end inverter $inverted"
}

# ----------------------------------------------------------------------------
# Chain list for the scan-shift simulation
# ----------------------------------------------------------------------------

set handle [open $build/scan_chains.txt w]
puts $handle "# chain port_bit flops end_inverter, then the level's own flops from scan_in to scan_out"
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry bit length inverted order
  puts $handle "chain $bit $length $inverted"
  foreach flop $order {
    puts $handle "  [$flop getName]"
  }
}
close $handle
