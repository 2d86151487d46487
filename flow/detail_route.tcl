# ============================================================================
# detail_route.tcl : stage 5, detailed route and trims on extracted wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

read_corner_libraries
read_db $build/5_1_grt.odb
read_built_constraints
set_wire_values
set_dont_use $dont_use_cells
set_routing_resources

# ----------------------------------------------------------------------------
# Supply vias beside macro pins
# ----------------------------------------------------------------------------

# Where an M5 strap crosses a register file's pin edge, the grid drops a
# single via onto the very end of the macro's M4 supply stripe, 25 nm from
# the signal pin beside it. The wire that the router brings onto that pin
# then breaks the deck's 40 nm M4 line-end spacing (M4.S.2), which neither
# the router's rules nor the macro's abstract show. Each such via is removed;
# the stripe keeps its full via arrays under the next strap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set line_end_spacing [expr {round(0.040 * $dbu)}]

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach {layer rect} [join [$iterm getGeometries]] {
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set box [$inst getBBox]
  lappend macro_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shapes]
}

set removed_vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      lassign [$sbox getViaXY] x y
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      set clash 0
      foreach macro $macro_pins {
        lassign $macro left bottom right top shapes
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        foreach enclosure [$via getBoxes] {
          set layer [$enclosure getTechLayer]
          if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
          set layer [$layer getName]
          set x0 [expr {$x + [$enclosure xMin]}]
          set x1 [expr {$x + [$enclosure xMax]}]
          set y0 [expr {$y + [$enclosure yMin]}]
          set y1 [expr {$y + [$enclosure yMax]}]
          foreach shape $shapes {
            lassign $shape pin_layer pin_x0 pin_y0 pin_x1 pin_y1
            if {$pin_layer ne $layer || $pin_y1 <= $y0 || $pin_y0 >= $y1} continue
            if {max($pin_x0 - $x1, $x0 - $pin_x1) < $line_end_spacing} { set clash 1 }
          }
        }
      }
      if {$clash} {
        puts [format "detail_route: supply via %s of %s at (%.3f, %.3f) removed" \
          [$via getName] [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        odb::dbSBox_destroy $sbox
        incr removed_vias
      }
    }
  }
}
puts "detail_route: $removed_vias supply vias removed beside macro signal pins"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [dict get $routing_layers $level] bottom top
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# ----------------------------------------------------------------------------
# Trims on extracted wires, routed in one incremental pass
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
# Port budgets again, from clock arrivals on the extracted wires
read_built_constraints
global_route -start_incremental
set edits 0

# ----------------------------------------------------------------------------
# Lane branches on extracted wires (top)
# ----------------------------------------------------------------------------

# The branches were balanced on placement estimates, and on extracted wires
# the lanes came out up to 27 ps apart, u_lane_4 the earliest. Each branch
# takes the chain length and driver size that bring its lane nearest to the
# top's registers again.
if {$level eq "plc_top"} {
  source $flow_dir/branches.tcl
  read_branches
  lassign [arrival_spread [register_clock_pins] SS] - goal -
  dict for {name branch} $::branches {
    set before [lane_mean $name 0]
    lassign [trim_branch $name $goal 0] step master mean
    puts [format "detail_route: %s %+d delay buffers, driver %s, registers' mean %.1f to %.1f ps\
      (top %.1f)" $name $step $master $before $mean $goal]
    incr edits
  }
}

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------

# The global route's estimate leaves a few ends some ps short of hold once
# the wires are extracted. Each end under hold_floor gets one delay cell
# just ahead of it, sized to its miss; hold repair itself would drop the
# extraction of every net that it splits and pad far more ends. The floor
# covers sign-off's own extraction, which read hold up to 3.4 ps lower than
# this one. The router then routes the new cells' nets around the wires
# that stand.
set hold_floor 5.0
set misses {}
foreach corner {SS FF} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $hold_floor] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
      dict set misses $name [list $pin $slack]
    }
  }
}
puts "detail_route: [dict size $misses] ends under $hold_floor ps of hold on extracted wires"

if {[dict size $misses]} {
  set index 0
  set handle [open $build/5_route_hold_cells.txt w]
  dict for {name entry} $misses {
    lassign $entry pin slack
    set need [expr {$hold_floor - $slack}]
    set master [expr {$need < 9.0 ? "HB1xp67_ASAP7_75t_L" :
                      $need < 15.0 ? "HB2xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L"}]
    # At an output the cell goes ahead of the port's driver, which keeps
    # driving the port's load
    if {[get_property $pin is_port]} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    set inst [insert_buffer -buffer_cell $master -load_pins [list $pin] \
      -buffer_name hold_route_$index -net_name hold_route_net_$index]
    puts $handle [get_full_name $inst]
    puts [format "detail_route:   %s at %.1f ps, %s" $name $slack $master]
    incr index
  }
  close $handle
  incr edits $index
}

if {$edits} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
} else {
  global_route -end_incremental
}

write_db  $build/5_route.odb
write_def $build/5_route.def
