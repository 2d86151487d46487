# ============================================================================
# eco.tcl : stage 5_3, timing and router repair on routed wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

read_corner_libraries
read_db $build/5_route.odb
read_built_constraints
set_wire_values
set_dont_use $dont_use_cells
set_routing_resources
hold_cells_fixed

file mkdir $build/reports
file delete -force $build/5_3_eco_hold_cells.txt
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [dict get $routing_layers $level] bottom top

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------

# One extraction, read by each corner for itself as in the final stage
proc read_extracted {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/$name.spef
  }
  # Port budgets from the mean register on extracted wires, as sign-off
  # picks it
  read_built_constraints
}

# Router check of the whole layout; returns the violations and their nets
proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  set nets {}
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp -nocase {^\s*violation type} $line]} { incr count }
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
    close $handle
  }
  return [list $count [dict keys $nets]]
}

proc figures {report} {
  set values [dict create \
    setup_ss     [slack_of max SS] \
    setup_tns_ss [tns_of max SS] \
    hold_ss      [slack_of min SS] \
    hold_ff      [slack_of min FF] \
    slew         [sta::max_slew_violation_count] \
    capacitance  [sta::max_capacitance_violation_count] \
    fanout       [sta::max_fanout_violation_count]]
  lassign [router_violations $report] count nets
  dict set values drc $count
  dict set values drc_nets $nets
  return $values
}

read_extracted 5_3_eco_before
set before [figures $build/reports/eco_drc_before.rpt]

# Hold ends that miss at either corner, with their worst slack
proc hold_misses {} {
  set misses {}
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {$slack >= 0} continue
      if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
        dict set misses $name [list $pin $slack]
      }
    }
  }
  return $misses
}

# Setup is repaired to a few ps above zero, since sign-off extracts the
# wires again and may pick another register at the mean as the port
# budgets' reference (lane: flow +2.8 ps, sign-off +5.8 ps in runs m3 and
# S10)
set setup_margin 3.0
set hold_misses [hold_misses]
set clean [expr {[dict get $before setup_ss] >= $setup_margin && [dict size $hold_misses] == 0 &&
                 [dict get $before slew] == 0 && [dict get $before capacitance] == 0 &&
                 [dict get $before fanout] == 0 && [dict get $before drc] == 0}]

# ----------------------------------------------------------------------------
# Clean layout
# ----------------------------------------------------------------------------

# The routed database passes on unchanged, byte for byte.
set report [open $build/reports/5_3_eco.rpt w]
if {$clean} {
  file copy -force $build/5_route.odb $build/5_3_eco.odb
  file copy -force $build/5_route.def $build/5_3_eco.def
  puts $report "ECO of $level: nothing to repair, the routed database passes unchanged."
  puts $report [format "setup WNS SS %.1f ps, hold WNS SS %.1f ps, FF %.1f ps, router violations 0" \
    [dict get $before setup_ss] [dict get $before hold_ss] [dict get $before hold_ff]]
  close $report
  puts "summary: no change, the routed database passes unchanged"
  exit 0
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

if {[dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]} {
  repair_design
}

# Setup repair sizes and buffers in place, with the logic and its pins kept.
# Delay cells that hold repair left on setup misses go first, since repair
# keeps them fixed.
if {[dict get $before setup_ss] < $setup_margin} {
  ease_hold_cells 4 $setup_margin
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves
}

# Hold ends that miss after the setup repair get one delay cell each, just
# ahead of the end and sized to the miss, up to the detailed route's 5 ps
# floor. Hold repair itself leaves some ends behind on routed wires
# (RSZ-0064).
set hold_floor 5.0
set hold_cells_added 0
set handle [open $build/5_3_eco_hold_cells.txt w]
dict for {name entry} [hold_misses] {
  lassign $entry pin slack
  set need [expr {$hold_floor - $slack}]
  set master [expr {$need < 9.0 ? "HB1xp67_ASAP7_75t_L" :
                    $need < 15.0 ? "HB2xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L"}]
  # At an output the cell goes ahead of the port's driver
  if {[get_property $pin is_port]} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  set inst [insert_buffer -buffer_cell $master -load_pins [list $pin] \
    -buffer_name hold_eco_$hold_cells_added -net_name hold_eco_net_$hold_cells_added]
  puts $handle [get_full_name $inst]
  incr hold_cells_added
}
close $handle

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Cells that kept their master stay where they are while the new and
# resized ones are legalized around them. The repairs themselves may
# already have shifted neighbours to make room; those count as moved.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend added [list $name $master]
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized [list $name [dict get $masters $name] $master]
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed [expr {[dict size $masters] + [llength $added] - [llength [$block getInsts]]}]

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every net of a new, resized or moved cell loses its wires, and so does
# every net that the router's check named, so that all of them are routed
# again from their guides.
set rerouted {}
foreach name [concat [lmap entry $added {lindex $entry 0}] [lmap entry $resized {lindex $entry 0}] $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
foreach name [dict get $before drc_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $build/reports/eco_route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# ----------------------------------------------------------------------------
# Figures after, report and database
# ----------------------------------------------------------------------------

read_extracted 5_3_eco_after
set after [figures $build/reports/eco_drc_after.rpt]
file delete $build/5_3_eco_before.spef $build/5_3_eco_after.spef

puts $report "ECO of $level on the routed database"
puts $report ""
puts $report [format "%-28s %12s %12s" "figure" "before" "after"]
foreach {key label unit} {
  setup_ss     "setup WNS SS"              ps
  setup_tns_ss "setup TNS SS"              ps
  hold_ss      "hold WNS SS"               ps
  hold_ff      "hold WNS FF"               ps
  slew         "slew violations"           ""
  capacitance  "capacitance violations"    ""
  fanout       "fanout violations"         ""
  drc          "router violations"         ""
} {
  set format [expr {$unit eq "ps" ? "%-28s %9.1f ps %9.1f ps" : "%-28s %12d %12d"}]
  puts $report [format $format $label [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report [format "%-28s %12d" "cells added" [llength $added]]
puts $report [format "%-28s %12d" "hold cells among them" $hold_cells_added]
puts $report [format "%-28s %12d" "cells resized" [llength $resized]]
puts $report [format "%-28s %12d" "cells moved" [llength $moved]]
puts $report [format "%-28s %12d" "cells removed" $removed]
puts $report [format "%-28s %12d" "nets rerouted" [dict size $rerouted]]
puts $report ""
foreach entry $added {
  puts $report [format "added    %-60s %s" {*}$entry]
}
foreach entry $resized {
  puts $report [format "resized  %-60s %s to %s" {*}$entry]
}
foreach name $moved {
  puts $report [format "moved    %s" $name]
}
close $report

puts [format "summary: %d cells added (%d hold), %d resized, %d moved, %d removed, %d nets rerouted" \
  [llength $added] $hold_cells_added [llength $resized] [llength $moved] $removed [dict size $rerouted]]
puts [format "summary: setup WNS SS %.1f to %.1f ps, hold WNS FF %.1f to %.1f ps, router violations %d to %d" \
  [dict get $before setup_ss] [dict get $after setup_ss] [dict get $before hold_ff] \
  [dict get $after hold_ff] [dict get $before drc] [dict get $after drc]]

write_db  $build/5_3_eco.odb
write_def $build/5_3_eco.def
