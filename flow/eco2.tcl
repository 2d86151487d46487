# ============================================================================
# eco2.tcl : metal-only ECO 2 on the routed 1.2 top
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
set report [open $build/reports/eco2.rpt w]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# instance, pin, net in 1.2 (- for an open output), net after the ECO
set changes {}
set handle [open $::env(ECO2_PLAN)]
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {[llength $line] != 4} {
    error "eco2: plan line is not instance, pin, old net, new net: $line"
  }
  lappend changes $line
}
close $handle

# Every pin must stand on the net that the plan read in 1.2
foreach change $changes {
  lassign $change inst_name pin_name old new
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco2: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  set actual [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$actual ne $old} {
    error "eco2: $inst_name/$pin_name is on $actual, the plan reads $old"
  }
}

# ----------------------------------------------------------------------------
# Figures before, from the 1.2 extraction
# ----------------------------------------------------------------------------

proc read_parasitics {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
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

proc moved_endpoints {} {
  global slacks_before
  set changed {}
  dict for {key slack} [endpoint_slacks] {
    set old [expr {[dict exists $slacks_before $key] ? [dict get $slacks_before $key] : "new"}]
    if {$old ne "new" && abs($slack - $old) < 0.5} continue
    dict set changed $key [list $old $slack]
  }
  return $changed
}

proc path_slack {pin kind corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner]
  if {![llength $paths]} {
    error "eco2: no $kind path to $pin at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# The changed D pins and the stall flag's own D pin
proc pin_slacks {label} {
  global report
  foreach pin [list u_regs.axil_rdata\[4\]\$_DFFE_PP_/D u_regs.axil_rdata\[5\]\$_DFFE_PP_/D \
                 u_counters.stalls_q\$_SDFF_PP0_/D] {
    foreach corner {SS FF} {
      puts $report [format "%-8s %-36s %-2s setup %7.1f ps  hold %7.1f ps" $label $pin $corner \
        [path_slack $pin max $corner] [path_slack $pin min $corner]]
    }
  }
  flush $report
}

read_parasitics $::env(START_SPEF)
set slacks_before [endpoint_slacks]
set before [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF]]
pin_slacks "1.2"

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Rewire
# ----------------------------------------------------------------------------

global_route -start_incremental

# Nets whose pins change lose their wires, so that the router lays them
# again; the rest keep theirs
set touched {}
foreach change $changes {
  lassign $change inst_name pin_name old new
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {$old ne "-"} {
    dict set touched $old 1
    $iterm disconnect
  }
  set net [$block findNet $new]
  if {$net eq "NULL"} {
    if {![string match eco2_* $new]} {
      error "eco2: net $new is not in 1.2 and is not named as a new net"
    }
    set net [odb::dbNet_create $block $new]
    puts $report "new net $new"
  }
  $iterm connect $net
  dict set touched $new 1
  puts $report [format "pin %-24s %-3s %-22s -> %s" $inst_name $pin_name $old $new]
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets rerouted by plan: [dict size $touched]"

# An input left open, or a cell left without load, is named
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  puts $report [format "net %-24s drivers %d loads %d" $name $drivers $loads]
  if {$drivers != 1} {
    error "eco2: net $name has $drivers drivers"
  }
}

write_db $build/eco2_rewired.odb
write_def $build/eco2_rewired.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/eco2_rewired.v

# Before routing, the new wires are priced by placement
estimate_parasitics -placement
pin_slacks "rewired"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $build/reports/eco2_route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

write_db $build/eco2_route.odb

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "eco2: cell $name was added"
  }
  lassign [dict get $places $name] location master_name
  if {$location ne [$inst getLocation] || $master_name ne [[$inst getMaster] getName]} {
    lappend moved $name
  }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $places]} {
  error "eco2: [llength $moved] cells moved or resized, first [lindex $moved 0]"
}

# ----------------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco2_after.spef
read_parasitics $build/eco2_after.spef
pin_slacks "routed"

set changed [moved_endpoints]
set failing [dict filter $changed script {key value} {expr {[lindex $value 1] < 0}}]
set after [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF]]

puts $report ""
puts $report [format "%-16s %10s %10s" figure before after]
foreach key {setup_ss hold_ss hold_ff} {
  puts $report [format "%-16s %7.1f ps %7.1f ps" $key [dict get $before $key] [dict get $after $key]]
}
dict for {key value} $changed {
  lassign $value old slack
  puts $report [format "slack %-4s %-70s %10s %8.1f" [lindex [split $key ,] 0] [lindex [split $key ,] 1] \
    [expr {$old eq "new" ? "new" : [format %.1f $old]}] $slack]
}
puts $report "endpoints with slack moved by 0.5 ps or more: [dict size $changed], negative: [dict size $failing]"

# ----------------------------------------------------------------------------
# Router checks and final database
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $build/reports/final_drc.rpt
check_antennas

set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco2: [llength $unrouted] changed nets have no wire, first [lindex $unrouted 0]"
}

# Supply and signal connectivity, as the final stage reports it for the
# flow gate
set connectivity [open $build/reports/final_connectivity.rpt w]
foreach net [$block getNets] {
  set type [string tolower [$net getSigType]]
  if {$type ni {power ground}} continue
  set name [$net getName]
  set faults $build/reports/final_supply_$name.rpt
  file delete -force $faults
  set state connected
  if {[catch {check_power_grid -net $name -error_file $faults}]} {
    set state [expr {[file exists $faults] ? "unconnected" : "unchecked"}]
  }
  puts $connectivity [format "%-24s %-8s %s" "supply $name" $type $state]
}
set routable 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr routable
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
puts $connectivity [format "%-24s %d" "routable nets" $routable]
puts $connectivity [format "%-24s %d" "unrouted nets" [llength $open_nets]]
puts $connectivity [format "%-24s %s" "routing complete" [expr {[design_is_routed -verbose] ? "yes" : "no"}]]
foreach name [lrange $open_nets 0 19] {
  puts $connectivity [format "%-24s %s" "unrouted net" $name]
}
close $connectivity

# Spare list for the hand-off, in um, with the spares that the ECO took
set used {}
foreach change $changes {
  dict set used [lindex $change 0] 1
}
set spare_list [open $build/spare_cells.tsv w]
puts $spare_list [join {instance cell cluster x y state} \t]
set spares_used 0
set spares_left 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([^_]+)_} $name -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $used $name]} {
    set state used
    incr spares_used
  } else {
    set state spare
    incr spares_left
  }
  puts $spare_list [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] $cluster \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $state]
}
close $spare_list
puts $report "spares used: $spares_used, left: $spares_left"
close $report

write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

file rename -force $build/eco2_after.spef $build/6_final_SS.spef
foreach corner {TT FF} {
  file copy -force $build/6_final_SS.spef $build/6_final_$corner.spef
}
write_stage_summary 6_final

puts [format "summary: %d pins changed, %d nets rerouted by plan, %d spares used, %d left" \
  [llength $changes] [dict size $touched] $spares_used $spares_left]
puts [format "summary: setup WNS SS %.1f to %.1f ps, hold WNS FF %.1f to %.1f ps, %d endpoints moved, %d negative" \
  [dict get $before setup_ss] [dict get $after setup_ss] [dict get $before hold_ff] [dict get $after hold_ff] \
  [dict size $changed] [dict size $failing]]
