# ============================================================================
# final.tcl : stage 6, fillers, extraction, final views and reports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

read_corner_libraries
# The flow names the ECO's database; a routed database alone is read where
# none is named
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build/5_route.odb"}]
read_built_constraints
set_wire_values

# The lane's supply vias onto its register files' pins, drawn again so that
# their M4 stands alone legally in the top's merged layout
if {$level eq "plc_lane"} {
  source $flow_dir/register_file_vias.tcl
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Plain fillers only: they carry no metal but the rails, so they go in after
# the detailed route without touching its wires. Each flavour has its own,
# to keep the implants of a row continuous.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Router checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $build/reports/final_drc.rpt
check_antennas

# ----------------------------------------------------------------------------
# Supply and signal connectivity
# ----------------------------------------------------------------------------

# A fault here stops nothing, so the database and views are still written
# for diagnosis. The CI gate fails on the report instead.
set block [ord::get_db_block]
file mkdir $build/reports
set connectivity [open $build/reports/final_connectivity.rpt w]

# Every supply net, with its faults in a file of its own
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

# Signal nets with two pins or more and no wire, then opens as the
# database sees them, where touching pins count as joined
set routable 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr routable
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set complete [expr {[design_is_routed -verbose] ? "yes" : "no"}]
puts $connectivity [format "%-24s %d" "routable nets" $routable]
puts $connectivity [format "%-24s %d" "unrouted nets" [llength $unrouted]]
puts $connectivity [format "%-24s %s" "routing complete" $complete]
foreach name [lrange $unrouted 0 19] {
  puts $connectivity [format "%-24s %s" "unrouted net" $name]
}
close $connectivity

# ----------------------------------------------------------------------------
# Database and netlist, written before extraction
# ----------------------------------------------------------------------------

write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SPEF of every corner
# holds the same wires. Each corner reads it for itself, since one read
# leaves the fast corner's hold a few ps off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_SS.spef
foreach corner {TT FF} {
  file copy -force $build/6_final_SS.spef $build/6_final_$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
# Port budgets from the mean register on extracted wires, as sign-off
# picks it
read_built_constraints

write_stage_summary 6_final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $build/reports/final_setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $build/reports/final_hold_paths.rpt
