# ============================================================================
# scan_stitch.tcl : four scan chains stitched by placed location
# ============================================================================

# Runs after a first global placement. The flops are cut into four bands
# across the pin edge; each chain runs out from the pin edge through one half
# of its band and back through the other, so that both ends lie near the scan
# ports. Every SDFH has QN only, so each flop inverts: an inverter is added
# at the end of a chain whose inversions would otherwise be odd, and every
# chain then shifts its input unchanged.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chains 4
set column_width [expr {int(4.0 * $dbu)}]
set async_inputs {rst_n axil_rst_n}
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]

if {$level eq "plc_lane"} {
  set first_bit 0
  set along_edge y
} else {
  set lanes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "plc_lane"} { incr lanes }
  }
  set first_bit [expr {4 * $lanes}]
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

# ----------------------------------------------------------------------------
# Flops by band
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  if {[string match $scan_chain_links [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$along_edge eq "y"} {
    lappend flops [list $inst $x $y]
  } else {
    lappend flops [list $inst $y $x]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < 2 * $chains} {
  error "scan_stitch: only $count scan flops"
}

# Out through the near half of the band, back through the far half; within
# each half the chain snakes over columns of column_width
proc snake {members outward} {
  global column_width
  set keyed {}
  foreach member $members {
    lassign $member inst away along
    set column [expr {$away / $column_width}]
    set turn [expr {$column % 2 == ($outward ? 0 : 1) ? $along : -$along}]
    lappend keyed [list $inst [expr {$outward ? $column : -$column}] $turn]
  }
  set order {}
  foreach member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $member 0]
  }
  return $order
}

set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set order [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] \
                    [snake [lrange $band $half end] 0]]

  # Never end on a synchroniser's first stage: such a flop moves to the front
  for {set moves 0} {$moves < 4 && [first_stage [lindex $order end]]} {incr moves} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # ------------------------------------------------------------------------
  # Wiring
  # ------------------------------------------------------------------------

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
  puts "scan_stitch: chain $bit, [llength $order] flops, first [[lindex $order 0] getName],\
    last [[lindex $order end] getName], end inverter $inverted"
}

# ----------------------------------------------------------------------------
# Chain list for the scan-shift simulation
# ----------------------------------------------------------------------------

set handle [open $build/scan_chains.txt w]
puts $handle "# chain port_bit flops end_inverter, then the flops from scan_in to scan_out"
foreach entry $report {
  lassign $entry bit length inverted order
  puts $handle "chain $bit $length $inverted"
  foreach flop $order {
    puts $handle "  [$flop getName]"
  }
}
close $handle
