# ============================================================================
# port_buffers_eco.tcl : a buffer before every logic-driven output port of
# the routed gated-clock top
# ============================================================================

# Placement buffers every input port (place.tcl). Output ports got their
# buffers only where electrical repair put one for the port's load, so an
# output driven by a gate strong enough for its load is left with no
# buffer. This stage puts one between each such gate and its port on the
# routed database: the buffer is legalized beside its driver with every
# other cell locked, only the two nets of each buffered port are routed
# again, and the stage stops if any endpoint whose slack moved by 0.5 ps or
# more ends negative.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

read_corner_libraries
read_db $::env(START_DB)
read_built_constraints
set_wire_values
set_dont_use $dont_use_cells
set_routing_resources

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
lassign [dict get $routing_layers $level] bottom top
file mkdir $build/reports
set report [open $build/reports/7_eco.rpt w]

set buffer_master [$db findMaster BUFx3_ASAP7_75t_R]
if {$buffer_master eq "NULL"} { error "port_buffers_eco: no master BUFx3_ASAP7_75t_R" }

# ----------------------------------------------------------------------------
# Ports that meet logic
# ----------------------------------------------------------------------------

# Hold buffers are buffers too
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Inputs were buffered at placement; an input that meets anything but a
# single buffer is an error of that stage, not mended here. Outputs driven
# by anything but a buffer are this stage's work.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {$name eq "clk" || ![llength $iterms]} continue
    if {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} {
      error "port_buffers_eco: input $name meets [llength $iterms] pins, not a single buffer"
    }
    continue
  }
  set drivers {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} {
    error "port_buffers_eco: output $name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {[is_buffer [$driver getInst]] && [llength [$net getBTerms]] == 1} continue
  lappend unbuffered [list $bterm $driver]
}
puts $report "output ports driven by logic: [llength $unbuffered]"
foreach item $unbuffered {
  lassign $item bterm driver
  puts $report [format "  %-20s %s (%s)" [$bterm getName] [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName]]
}
if {![llength $unbuffered]} {
  puts $report "nothing to do"
  close $report
  write_db  $build/7_eco.odb
  write_def $build/7_eco.def
  puts "summary: no output port driven by logic, database unchanged"
  return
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

read_extracted 7_eco_before
set slacks_before [endpoint_slacks]
set before [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF]]

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

global_route -start_incremental

# Fillers within this distance of a driver make way for its buffer
set reach [expr {round(3.0 * $dbu)}]
set lifted 0
set buffers {}
foreach item $unbuffered {
  lassign $item bterm driver
  set name [$bterm getName]
  set old_net [$bterm getNet]
  set driver_box [[$driver getInst] getBBox]
  set x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set y [$driver_box yMin]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      odb::dbInst_destroy $inst
      incr lifted
    }
  }

  # The port keeps its net, which the buffer now drives alone; the driver
  # and any other loads move to a new net that the buffer takes. The port
  # net's wire ran from the driver, so both nets are routed again.
  set suffix [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_out_$suffix]
  set new_net [odb::dbNet_create $block port_buffer_out_net_$suffix]
  $new_net setSigType SIGNAL
  set wire [$old_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$old_net getITerms] {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm Y] connect $old_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $name $driver]
}
puts $report "buffers: [llength $buffers], fillers lifted: $lifted"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [string match port_buffer_out_* [$inst getName]]} continue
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
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "port_buffers_eco: [llength $moved] start cells moved, first [lindex $moved 0]"
}
foreach item $buffers {
  lassign $item buffer name driver
  set box [$buffer getBBox]
  set driver_box [[$driver getInst] getBBox]
  set distance [expr {(abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])) / double($dbu)}]
  puts $report [format "  %-20s %-36s at (%.3f, %.3f) um, %.2f um from its driver" $name [$buffer getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $distance]
  set_dont_touch [get_cells [$buffer getName]]
}

global_route -end_incremental
detailed_route -output_drc $build/reports/7_eco_route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Fillers back in the freed sites only
set fillers_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers_before }
}
filler_placement -prefix FILLER_PORT_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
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

read_extracted 7_eco_after
set after [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF]]
set changed {}
set failing {}
dict for {key slack} [endpoint_slacks] {
  set old [expr {[dict exists $slacks_before $key] ? [dict get $slacks_before $key] : "new"}]
  if {$old ne "new" && abs($slack - $old) < 0.5} continue
  dict set changed $key [list $old $slack]
  if {$slack < 0} { dict set failing $key $slack }
}
file delete $build/7_eco_before.spef $build/7_eco_after.spef

puts $report ""
puts $report [format "%-16s %10s %10s" figure before after]
foreach key {setup_ss hold_ss hold_ff} {
  puts $report [format "%-16s %7.1f ps %7.1f ps" $key [dict get $before $key] [dict get $after $key]]
}
dict for {key value} $changed {
  lassign $value old slack
  puts $report [format "slack %-4s %-60s %10s %8.1f" [lindex [split $key ,] 0] [lindex [split $key ,] 1] \
    [expr {$old eq "new" ? "new" : [format %.1f $old]}] $slack]
}
puts $report "endpoints with slack moved by 0.5 ps or more: [dict size $changed], negative: [dict size $failing]"

detailed_route -check_only -output_drc $build/reports/7_eco_drc.rpt]
set unrouted {}
foreach item $buffers {
  lassign $item buffer name driver
  foreach net [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]] {
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
}
puts $report "buffer nets without a wire: [llength $unrouted]"
close $report

if {[dict size $failing]} {
  error "port_buffers_eco: [dict size $failing] endpoints moved to a negative slack, first [lindex [dict keys $failing] 0]"
}
if {[llength $unrouted]} {
  error "port_buffers_eco: [llength $unrouted] buffer nets have no wire, first [lindex $unrouted 0]"
}

write_db  $build/7_eco.odb
write_def $build/7_eco.def
puts [format "summary: %d output ports buffered, %d fillers lifted, setup WNS SS %.1f to %.1f ps,\
  hold WNS FF %.1f to %.1f ps, %d endpoints moved, %d negative" [llength $buffers] $lifted \
  [dict get $before setup_ss] [dict get $after setup_ss] [dict get $before hold_ff] [dict get $after hold_ff] \
  [dict size $changed] [dict size $failing]]
