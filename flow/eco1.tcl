# ============================================================================
# eco1.tcl : ECO 1 on the routed 1.0 top, the stall counter
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

read_corner_libraries
read_db $::env(START_DB)
read_built_constraints
set_wire_values
set_dont_use $dont_use_cells
set_routing_resources

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [dict get $routing_layers $level] bottom top
file mkdir $build/reports
set report [open $build/reports/eco1.rpt w]

# New cells go only into the region, a box around the counters and the read
# mux at the south end of the spine, in um
set region $::env(ECO_REGION)
lassign $region region_x0 region_y0 region_x1 region_y1

# ----------------------------------------------------------------------------
# Objects of the 1.0 layout
# ----------------------------------------------------------------------------

# Registers by their RTL name, without the mapping suffix and escapes
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name in the 1.0 layout"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

# A port's net behind its input buffer and any hold or repair buffers that
# follow it one after another
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  set net [$bterm getNet]
  set buffers 0
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [pin_net $inst Y]
    incr buffers
  }
  if {!$buffers} {
    error "eco1: port $name has no input buffer"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Nets that the new logic joins
# ----------------------------------------------------------------------------

set port_nets [dict create \
  south_rst       [pin_net [register u_core_reset.south_chain_n\[3\]] QN] \
  config_load_n   [pin_net [register u_cmd.config_load] QN] \
  bin_valid       [port_net bin_valid] \
  bin_ready_next  [pin_net [register u_expander.bin_ready] D] \
  read_ready_n    [pin_net [register u_regs.read_ready] QN] \
  axil_arvalid    [port_net axil_arvalid] \
  write_ready_n   [pin_net [register u_regs.write_ready] QN] \
  axil_awvalid    [port_net axil_awvalid] \
  axil_wvalid     [port_net axil_wvalid]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set port_nets read_index\[$bit\]  [port_net axil_araddr\[[expr {$bit + 2}]\]]
  dict set port_nets write_index\[$bit\] [port_net axil_awaddr\[[expr {$bit + 2}]\]]
}

# The read data and response registers keep their D nets as the inputs of
# the patch, and take its outputs at their D pins
set patched_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set patched_pins $bit [list read_data_next\[$bit\] read_data_patched\[$bit\] \
    [register u_regs.axil_rdata\[$bit\]]]
}
dict set patched_pins rresp [list read_error_next read_error_patched [register u_regs.axil_rresp\[1\]]]
dict set patched_pins bresp [list write_error_next write_error_patched [register u_regs.axil_bresp\[1\]]]

# ----------------------------------------------------------------------------
# Figures of the 1.0 layout
# ----------------------------------------------------------------------------

# One extraction, read by each corner for itself as in the final stage
proc read_extracted {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/$name.spef
  }
  read_built_constraints
}

# Worst slack at every register data pin and output port, setup at SS and
# hold at either corner
proc endpoint_slacks {} {
  set slacks {}
  foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] \
                 [all_outputs]] {
    set name [get_full_name $pin]
    foreach {kind property} {max slack_max min slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "" && abs($slack) < 1e6} {
        dict set slacks $kind,$name $slack
      }
    }
  }
  return $slacks
}

read_extracted eco1_before
set slacks_before [endpoint_slacks]
set before [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF]]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental

set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# A new leaf buffer beside the counters' own leaf, on the same parent net
# of the ungated clk tree
set counter_leaf [[[pin_net [register u_counters.cnt_prims\[0\]] CLK] getFirstOutput] getInst]
set clock_parent [pin_net $counter_leaf A]
set clock_buffer [odb::dbInst_create $block [$counter_leaf getMaster] clkbuf_eco1_clk]
set clock_net    [odb::dbNet_create $block clknet_eco1_clk]
$clock_net setSigType CLOCK
[$clock_buffer findITerm A] connect $clock_parent
[$clock_buffer findITerm Y] connect $clock_net
dict set port_nets clk $clock_net

# Disconnect the patched D pins first, so that their old nets can feed the
# patch
dict for {key entry} $patched_pins {
  lassign $entry input output inst
  set iterm [$inst findITerm D]
  dict set port_nets $input [$iterm getNet]
  $iterm disconnect
  set net [odb::dbNet_create $block eco1_[string map {[ _ ] ""} $output]]
  $iterm connect $net
  dict set port_nets $output $net
}

# Cells of the new logic's netlist
source $::env(ECO_CELLS)
set new_insts {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master_name connections

  # Brackets escaped, as in the 1.0 names, so that netlist, DEF and SPEF
  # name the register alike
  set name [string map {"\\" "" "[" "\\[" "]" "\\]"} $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  lappend new_insts $inst
  if {[string match SDFH* $master_name]} {
    lappend new_flops $inst
  }
  foreach {pin target} $connections {
    lassign $target kind net_name
    if {$kind eq "port"} {
      if {![dict exists $port_nets $net_name]} {
        error "eco1: the new logic's port $net_name has no net in the layout"
      }
      set net [dict get $port_nets $net_name]
    } else {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
lappend new_insts $clock_buffer
puts $report "new logic: [llength $eco_cells] cells, [llength $new_flops] of them flops, and one clock leaf buffer"

# ----------------------------------------------------------------------------
# Clock trace
# ----------------------------------------------------------------------------

# Each new clock pin must reach the clk port through buffers and inverters
# alone, so no clock gate or the divider lies on its way
proc clock_trace {iterm} {
  set steps {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        lappend steps "port clk"
        return $steps
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco1: clock net [$net getName] has no driver and reaches no clk port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
      error "eco1: clock of [lindex $steps 0] passes $master [$inst getName], not a buffer"
    }
    lappend steps "[$inst getName] ($master)"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set iterm $term
        break
      }
    }
  }
}

foreach flop $new_flops {
  set trace [clock_trace [$flop findITerm CLK]]
  puts $report "clock trace [$flop getName]: [join $trace { <- }]"
}

# ----------------------------------------------------------------------------
# Placement in the region
# ----------------------------------------------------------------------------

proc in_region {box} {
  global region_x0 region_y0 region_x1 region_y1 dbu
  expr {[$box xMin] >= $region_x0 * $dbu && [$box xMax] <= $region_x1 * $dbu &&
        [$box yMin] >= $region_y0 * $dbu && [$box yMax] <= $region_y1 * $dbu}
}

# The region's fillers make way, and those that nothing new covers come
# back in their places after the route
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  if {![in_region [$inst getBBox]]} continue
  dict set fillers [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts $report "region $region um: [dict size $fillers] fillers lifted"

# Each new cell starts at the mean of the 1.0 cells it connects to, held
# inside the region, and every other cell is locked
set center [list [expr {($region_x0 + $region_x1) / 2 * $dbu}] [expr {($region_y0 + $region_y1) / 2 * $dbu}]]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[dict exists $masters [$owner getName]]} {
        lassign [$owner getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  lassign $center x y
  if {[llength $xs]} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set x [expr {min(max($x, $region_x0 * $dbu + 2000), $region_x1 * $dbu - 4000)}]
  set y [expr {min(max($y, $region_y0 * $dbu + 1000), $region_y1 * $dbu - 1000)}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_insts $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set outside 0
foreach inst $new_insts {
  if {![in_region [$inst getBBox]]} {
    puts $report "outside the region: [$inst getName] at [$inst getLocation]"
    incr outside
  }
}
if {$outside} {
  error "eco1: $outside new cells were placed outside the region"
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The new flops join the top chain link nearest to them: the link's first
# flop feeds the new flops in a nearest-neighbour order, and the last new
# flop feeds the link's second
set xs [lmap flop $new_flops {lindex [$flop getLocation] 0}]
set ys [lmap flop $new_flops {lindex [$flop getLocation] 1}]
set flops_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set flops_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best ""
set best_distance 1e12
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} continue
  set driver [$si_net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
  if {![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best [list [$driver getInst] $inst]
  }
}
if {$best eq ""} {
  error "eco1: no scan link found"
}
lassign $best link_from link_to

set order {}
set remaining $new_flops
lassign [$link_from getLocation] x y
while {[llength $remaining]} {
  set nearest ""
  set nearest_distance 1e12
  foreach flop $remaining {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $flop
    }
  }
  lappend order $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  lassign [$nearest getLocation] x y
}

set scan_enable [pin_net $link_to SE]
set link_net [pin_net $link_to SI]
[$link_to findITerm SI] disconnect
set previous $link_net
foreach flop $order {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $scan_enable
  set previous [pin_net $flop QN]
}
[$link_to findITerm SI] connect $previous
puts $report "scan: [llength $order] flops between [$link_from getName] and [$link_to getName]"
foreach flop $order {
  puts $report "scan order [$flop getName]"
}

write_db $build/eco1_place.odb

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every net of a new cell loses its wires, and so do the nets whose pins
# changed: the patched D nets, the scan link and the clock parent
set rerouted {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
foreach net [list $link_net $scan_enable $clock_parent] {
  dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets rerouted: [dict size $rerouted]"

global_route -end_incremental
detailed_route -output_drc $build/reports/eco1_route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

write_db $build/eco1_route.odb

# ----------------------------------------------------------------------------
# Fillers back
# ----------------------------------------------------------------------------

# A lifted filler returns where no new cell covers it; the gaps left beside
# new cells get fillers of their own, in the flavour of the cell to the left
set restored 0
set removed_fillers {}
set new_boxes [lmap inst $new_insts {$inst getBBox}]
dict for {name entry} $fillers {
  lassign $entry master_name location orient
  set master [[ord::get_db] findMaster $master_name]
  lassign $location x y
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    if {$x < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans {}
foreach inst [$block getInsts] {
  set ibox [$inst getBBox]
  if {[$ibox xMax] <= $region_x0 * $dbu || [$ibox xMin] >= $region_x1 * $dbu ||
      [$ibox yMax] <= $region_y0 * $dbu || [$ibox yMin] >= $region_y1 * $dbu} continue
  dict lappend row_spans [$ibox yMin] [list [$ibox xMin] [$ibox xMax] [[$inst getMaster] getName]]
}
set gap_fillers 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $region_y0 * $dbu || [$box yMax] > $region_y1 * $dbu} continue
  set y [$box yMin]
  set x0 [expr {max([$box xMin], round($region_x0 * $dbu))}]
  set x1 [expr {min([$box xMax], round($region_x1 * $dbu))}]
  set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set x1 [expr {[$box xMin] + (($x1 - [$box xMin]) / $site_width) * $site_width}]
  set spans [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}]
  lappend spans [list $x1 $x1 ""]
  set spans [lsort -integer -index 0 $spans]
  set cursor $x0
  set flavour R
  foreach span $spans {
    lassign $span start end master_name
    set stop [expr {min($start, $x1)}]
    while {$cursor < $stop} {
      set width [expr {$stop - $cursor >= 2 * $site_width ? 2 * $site_width : $site_width}]
      set filler_master [expr {$width == $site_width ? "FILLERxp5_ASAP7_75t_$flavour" : "FILLER_ASAP7_75t_$flavour"}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $filler_master] eco1_fill_$gap_fillers]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      incr gap_fillers
      set cursor [expr {$cursor + $width}]
    }
    set cursor [expr {max($cursor, $end)}]
    regexp {_(R|L|SL)$} $master_name -> flavour
  }
}
global_connect
puts $report "fillers: [llength $removed_fillers] lifted for good, $restored back in place, $gap_fillers new in gaps"
foreach name $removed_fillers {
  puts $report "filler removed $name"
}

# ----------------------------------------------------------------------------
# Figures after, report and database
# ----------------------------------------------------------------------------

read_extracted eco1_after
set slacks_after [endpoint_slacks]
set after [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF]]
file delete $build/eco1_before.spef $build/eco1_after.spef

puts $report ""
puts $report [format "%-16s %10s %10s" figure before after]
foreach key {setup_ss hold_ss hold_ff} {
  puts $report [format "%-16s %7.1f ps %7.1f ps" $key [dict get $before $key] [dict get $after $key]]
}

# Every endpoint whose slack moved, with the new ones
set changed 0
set failing 0
dict for {key slack} $slacks_after {
  set old [expr {[dict exists $slacks_before $key] ? [dict get $slacks_before $key] : "new"}]
  if {$old ne "new" && abs($slack - $old) < 0.5} continue
  incr changed
  if {$slack < 0} {
    incr failing
  }
  puts $report [format "slack %-4s %-70s %10s %8.1f" [lindex [split $key ,] 0] [lindex [split $key ,] 1] \
    [expr {$old eq "new" ? "new" : [format %.1f $old]}] $slack]
}
puts $report "endpoints with slack moved by 0.5 ps or more, or new: $changed, of them negative: $failing"

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts $report "1.0 cells moved: [llength $moved]"
close $report

puts [format "summary: %d cells added, %d fillers removed, %d 1.0 cells moved, %d nets rerouted" \
  [llength $new_insts] [llength $removed_fillers] [llength $moved] [dict size $rerouted]]
puts [format "summary: setup WNS SS %.1f to %.1f ps, hold WNS FF %.1f to %.1f ps, %d endpoints changed, %d negative" \
  [dict get $before setup_ss] [dict get $after setup_ss] [dict get $before hold_ff] [dict get $after hold_ff] \
  $changed $failing]

write_db  $build/eco1_final.odb
write_def $build/eco1_final.def
