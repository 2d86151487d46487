# ============================================================================
# row_buffers_eco.tcl : the macro branch's row buffers under a core strap
# pair of the routed gated-clock lane
# ============================================================================

# The clock tree stage puts each row buffer of the macro branch at the
# centre of the clock gates that it drives (gated_tree.tcl). In the north
# row that point lies in a channel between two register files, about 2.8 um
# from the nearest core M5 strap pair, so the buffer's current runs along
# the row's M1 and M2 rails, and the static drop with the register files at
# the specification's power misses the lane's 1.0% there. This stage moves
# each row buffer along its row until it straddles the nearest core M5 pair
# (the 0.120 um straps of the core grid, not the 0.216 um straps over the
# register files), with every other cell locked. Only the buffer's input
# and output nets are routed again, and the stage stops if any endpoint
# whose slack moved by 0.5 ps or more ends negative, or if the register
# files' clock lead changes by more than 2 ps.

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
set report [open $build/reports/7_2_rows.rpt w]

set row_buffers {early_macro_north early_macro_south}
set core_strap_width [expr {round(0.120 * $dbu)}]

# ----------------------------------------------------------------------------
# Core M5 strap pairs
# ----------------------------------------------------------------------------

# Centre lines of the core grid's M5 straps of one net, in database units
proc core_straps {net_name} {
  global block core_strap_width
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "row_buffers_eco: no net $net_name" }
  set lines {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box xMax] - [$box xMin] != $core_strap_width} continue
      lappend lines [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $lines]} { error "row_buffers_eco: no core M5 strap of $net_name" }
  return $lines
}

# Middle of the VDD and VSS pair nearest x that spans y, in database units
proc nearest_pair {x y} {
  set best ""
  foreach vdd [core_straps VDD] {
    lassign $vdd vx vy0 vy1
    if {$y < $vy0 || $y > $vy1} continue
    foreach vss [core_straps VSS] {
      lassign $vss sx sy0 sy1
      if {$y < $sy0 || $y > $sy1 || abs($vx - $sx) > round(0.5 * $::dbu)} continue
      set middle [expr {($vx + $sx) / 2}]
      if {$best eq "" || abs($middle - $x) < abs($best - $x)} { set best $middle }
    }
  }
  if {$best eq ""} { error "row_buffers_eco: no core strap pair spans y = [expr {$y / double($::dbu)}] um" }
  return $best
}

# ----------------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------------

proc read_extracted {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/$name.spef
  }
  read_built_constraints
}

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

# Mean latest arrival at the register files' clock pins, in ps
proc macro_arrival {corner} {
  set total 0.0
  set count 0
  foreach pin [macro_clock_pins] {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} { error "row_buffers_eco: no clock arrival at [get_full_name $pin]" }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

read_extracted 7_2_rows_before
set slacks_before [endpoint_slacks]
set before [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF] \
  macro_ss [macro_arrival SS] macro_ff [macro_arrival FF]]

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

global_route -start_incremental

set reach [expr {round(3.0 * $dbu)}]
set site  [[lindex [$block getRows] 0] getSite]
set pitch [$site getWidth]
set lifted 0
set moves {}
foreach name $row_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "row_buffers_eco: no instance $name" }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set y [$box yMin]
  set middle [nearest_pair [expr {([$box xMin] + [$box xMax]) / 2}] [expr {($y + [$box yMax]) / 2}]]
  set x [expr {round(($middle - $width / 2.0 - [[$block getCoreArea] xMin]) / double($pitch)) * $pitch \
                 + [[$block getCoreArea] xMin]}]

  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    set obox [$other getBBox]
    if {[$obox xMax] > $x - $reach && [$obox xMin] < $x + $width + $reach && \
        [$obox yMax] > $y - $reach && [$obox yMin] < $y + $reach} {
      odb::dbInst_destroy $other
      incr lifted
    }
  }
  foreach iterm [list [$inst findITerm A] [$inst findITerm Y]] {
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  lappend moves [list $name [$box xMin] $y $x $middle]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts $report "row buffers: [llength $moves], fillers lifted: $lifted"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $row_buffers} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved {}
dict for {name location} $places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location && $name ni $row_buffers} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "row_buffers_eco: [llength $moved] other cells moved, first [lindex $moved 0]"
}
foreach move $moves {
  lassign $move name x0 y0 goal middle
  set box [[$block findInst $name] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  puts $report [format "  %-20s from (%.3f, %.3f) to (%.3f, %.3f) um, centre %.3f um from the strap pair at x = %.3f um" \
    $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {abs($centre - $middle) / double($dbu)}] [expr {$middle / double($dbu)}]]
  if {abs($centre - $middle) > [$box xMax] - [$box xMin]} {
    error "row_buffers_eco: $name ended [expr {abs($centre - $middle) / double($dbu)}] um from its strap pair"
  }
}

global_route -end_incremental
detailed_route -output_drc $build/reports/7_2_rows_route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

set fillers_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers_before }
}
filler_placement -prefix FILLER_ROWS_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
set fillers_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers_after }
}
puts $report "fillers: $lifted lifted, [expr {$fillers_after - $fillers_before}] placed again"
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures after
# ----------------------------------------------------------------------------

read_extracted 7_2_rows_after
set after [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF] \
  macro_ss [macro_arrival SS] macro_ff [macro_arrival FF]]
set changed {}
set failing {}
dict for {key slack} [endpoint_slacks] {
  set old [expr {[dict exists $slacks_before $key] ? [dict get $slacks_before $key] : "new"}]
  if {$old ne "new" && abs($slack - $old) < 0.5} continue
  dict set changed $key [list $old $slack]
  if {$slack < 0} { dict set failing $key $slack }
}
file delete $build/7_2_rows_before.spef $build/7_2_rows_after.spef

puts $report ""
puts $report [format "%-16s %10s %10s" figure before after]
foreach key {setup_ss hold_ss hold_ff macro_ss macro_ff} {
  puts $report [format "%-16s %7.1f ps %7.1f ps" $key [dict get $before $key] [dict get $after $key]]
}
dict for {key value} $changed {
  lassign $value old slack
  puts $report [format "slack %-4s %-60s %10s %8.1f" [lindex [split $key ,] 0] [lindex [split $key ,] 1] \
    [expr {$old eq "new" ? "new" : [format %.1f $old]}] $slack]
}
puts $report "endpoints with slack moved by 0.5 ps or more: [dict size $changed], negative: [dict size $failing]"

set unrouted {}
foreach name $row_buffers {
  set inst [$block findInst $name]
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
}
puts $report "row buffer nets without a wire: [llength $unrouted]"
close $report

if {[dict size $failing]} {
  error "row_buffers_eco: [dict size $failing] endpoints moved to a negative slack, first [lindex [dict keys $failing] 0]"
}
if {[llength $unrouted]} {
  error "row_buffers_eco: [llength $unrouted] row buffer nets have no wire, first [lindex $unrouted 0]"
}
foreach corner {ss ff} {
  set shift [expr {[dict get $after macro_$corner] - [dict get $before macro_$corner]}]
  if {abs($shift) > 2.0} {
    error "row_buffers_eco: the register files' mean clock arrival at [string toupper $corner] moved by $shift ps"
  }
}

write_db  $build/7_2_rows.odb
write_def $build/7_2_rows.def
puts [format "summary: %d row buffers moved under a core strap pair, %d fillers lifted, setup WNS SS %.1f to %.1f ps,\
  hold WNS FF %.1f to %.1f ps, register-file clock SS %.1f to %.1f ps, %d endpoints moved, %d negative" \
  [llength $moves] $lifted [dict get $before setup_ss] [dict get $after setup_ss] [dict get $before hold_ff] \
  [dict get $after hold_ff] [dict get $before macro_ss] [dict get $after macro_ss] [dict size $changed] [dict size $failing]]
