# ============================================================================
# global_route.tcl : stage 5, global route and repair on its wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

read_corner_libraries
read_db $build/4_cts.odb
read_built_constraints
set_wire_values
set_dont_use $dont_use_cells
set_routing_resources
hold_cells_fixed

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Register file pin edges
# ----------------------------------------------------------------------------

# A register file's M4 pins sit 0.024 um from the ends of its M4 supply
# stripes, so a via dropped onto a pin from M3 or M5 spreads its M4
# enclosure into them. Thin strips on M3 and M5 along each pin edge make
# the router leave every pin westward on M4 and turn further out.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set edge_strips 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - round(0.072 * $dbu)}] [$box yMin] \
      [expr {[$box xMin] + round(0.100 * $dbu)}] [$box yMax]
    incr edge_strips
  }
}
puts "global_route: $edge_strips routing blockages along register file pin edges"

# ----------------------------------------------------------------------------
# Clock trunk rule
# ----------------------------------------------------------------------------

# Tree nets that drive only buffers (the trunk and branches above the
# leaves) route at twice the spacing from M4 up, which keeps coupling off
# the long nets of the tree. Leaf nets keep the default rule, since they
# are short and many.
lassign [dict get $routing_layers $level] bottom top
create_ndr -name clock_trunk -spacing [list M4:$top *2]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "global_route: clock_trunk rule on $trunk_nets tree nets"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow is allowed here only so that the congestion report is written.
# Make stops the flow before the detailed route if any remains.
global_route -congestion_report_file $build/reports/route_congestion.rpt \
  -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
# Port budgets again, from clock arrivals on these wires
read_built_constraints
global_route -start_incremental
# No hold repair here: the delay cells come in steps of 25 to 30 ps at FF,
# and a second round on these estimates added one step to ends that the
# extracted wires then showed 25 ps over. Setup repair guards hold itself,
# and the routing stage trims the last misses on extracted wires.
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt

check_placement -verbose
estimate_parasitics -global_routing
write_stage_summary 5_grt

write_db $build/5_1_grt.odb
