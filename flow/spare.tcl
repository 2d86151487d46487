# ============================================================================
# spare.tcl : spare-cell clusters on a released routed level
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
set report [open $build/reports/spare.rpt w]

# ----------------------------------------------------------------------------
# Plan and cluster
# ----------------------------------------------------------------------------

# The plan holds one window a cluster, in um, from flow/spare_grid.py
source $::env(SPARE_PLAN)

set cluster_cells {}
set handle [open $::env(SPARE_CLUSTER)]
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq "" || [lindex $line 0] eq "role"} continue
  lassign $line role master_name count tie
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    error "spare: no master $master_name"
  }
  lappend cluster_cells [list $role $master_name $count $tie]
}
close $handle

# Every master of the cluster must already serve the level
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
foreach entry $cluster_cells {
  if {![dict exists $used [lindex $entry 1]]} {
    error "spare: [lindex $entry 1] is not used in the start layout"
  }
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

read_extracted spare_before
set slacks_before [endpoint_slacks]
set before [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF]]

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

global_route -start_incremental

proc window_box {entry} {
  global dbu
  lassign $entry name x0 y0 x1 y1
  return [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}

# Fillers that touch a window make way
set lifted 0
set windows {}
foreach entry $spare_clusters {
  lappend windows [window_box $entry]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbInst_destroy $inst
      incr lifted
      break
    }
  }
}

# Each cluster starts at its window's centre. Its tie cells hold every
# input, clock and scan pins included, and outputs stay open.
set spares {}
foreach entry $spare_clusters {
  set cluster [lindex $entry 0]
  lassign [window_box $entry] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]

  set tie_nets {}
  foreach entry $cluster_cells {
    lassign $entry role master_name count tie
    if {$role ne "tie"} continue
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${cluster}_tie_$index]
      set net  [odb::dbNet_create $block spare_${cluster}_low_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend tie_nets $net
      lappend spares [list $inst $cluster]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }

  foreach entry $cluster_cells {
    lassign $entry role master_name count tie
    if {$role eq "tie"} continue
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${cluster}_${role}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $tie_nets $tie]
        }
      }
      lappend spares [list $inst $cluster]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
puts $report "clusters: [llength $spare_clusters], spare cells: [llength $spares], fillers lifted: $lifted"

# Start cells are locked while the clusters are legalized
set spare_insts [lmap item $spares {lindex $item 0}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Each spare must lie in its own window, give or take a lifted filler
set window_of {}
foreach entry $spare_clusters {
  dict set window_of [lindex $entry 0] [window_box $entry]
}
set astray 0
set margin [expr {round(0.216 * $dbu)}]
foreach item $spares {
  lassign $item inst cluster
  lassign [dict get $window_of $cluster] x0 y0 x1 y1
  set box [$inst getBBox]
  if {[$box xMin] < $x0 - $margin || [$box xMax] > $x1 + $margin || [$box yMin] < $y0 || [$box yMax] > $y1} {
    puts $report "outside its window: [$inst getName] at [$inst getLocation]"
    incr astray
  }
}
if {$astray} {
  error "spare: $astray spare cells were placed outside their windows"
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  lassign [dict get $places $name] location master_name
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "spare: [llength $moved] start cells moved, first [lindex $moved 0]"
}

write_db $build/spare_place.odb

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Only the tie nets are new, and no start net changed its pins
global_route -end_incremental
detailed_route -output_drc $build/reports/spare_route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

write_db $build/spare_route.odb

# ----------------------------------------------------------------------------
# Fillers back
# ----------------------------------------------------------------------------

# The windows' free sites are the only empty ones left, so the level's own
# filler step fills them and nothing else
set fillers_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_before
  }
}
filler_placement -prefix FILLER_SPARE_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
set fillers_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_after
  }
}
set refilled [expr {$fillers_after - $fillers_before}]
puts $report "fillers: $lifted lifted, $refilled placed again in the windows"
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing after, sizing in place
# ----------------------------------------------------------------------------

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

read_extracted spare_after
set changed [moved_endpoints]
set failing [dict filter $changed script {key value} {expr {[lindex $value 1] < 0}}]

# Paths that moved into a miss are mended by cells of the same footprint,
# so that no start cell moves
set resized 0
if {[dict size $failing]} {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence {size vt_swap} -match_cell_footprint -skip_last_gasp
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      puts $report "resized $name: [dict get $masters_before $name] to [[$inst getMaster] getName]"
      incr resized
    }
  }
  read_extracted spare_after
  set changed [moved_endpoints]
  set failing [dict filter $changed script {key value} {expr {[lindex $value 1] < 0}}]
}
set after [dict create setup_ss [slack_of max SS] hold_ss [slack_of min SS] hold_ff [slack_of min FF]]
file delete $build/spare_before.spef $build/spare_after.spef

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
puts $report "endpoints with slack moved by 0.5 ps or more: [dict size $changed], negative: [dict size $failing],\
  cells resized: $resized"

# ----------------------------------------------------------------------------
# Router checks and final database
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $build/reports/final_drc.rpt
check_antennas

set tie_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} continue
  incr tie_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $report "tie nets: $tie_nets, unrouted: [llength $unrouted]"
if {[llength $unrouted]} {
  error "spare: [llength $unrouted] tie nets have no wire, first [lindex $unrouted 0]"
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

# Spare list for the hand-off, in um
set spare_list [open $build/spare_cells.tsv w]
puts $spare_list [join {instance cell cluster x y} \t]
foreach item $spares {
  lassign $item inst cluster
  set box [$inst getBBox]
  puts $spare_list [format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $cluster \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $spare_list
close $report

write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_SS.spef
foreach corner {TT FF} {
  file copy -force $build/6_final_SS.spef $build/6_final_$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
read_built_constraints
write_stage_summary 6_final

puts [format "summary: %d clusters, %d spare cells, %d fillers lifted, %d placed again, %d cells resized" \
  [llength $spare_clusters] [llength $spares] $lifted $refilled $resized]
puts [format "summary: setup WNS SS %.1f to %.1f ps, hold WNS FF %.1f to %.1f ps, %d endpoints moved, %d negative" \
  [dict get $before setup_ss] [dict get $after setup_ss] [dict get $before hold_ff] [dict get $after hold_ff] \
  [dict size $changed] [dict size $failing]]
