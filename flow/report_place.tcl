# ============================================================================
# report_place.tcl : placement figures and the worst paths
# ============================================================================

file mkdir $build/reports
set report_dir $build/reports

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $report_dir/place_setup_paths.rpt

# ----------------------------------------------------------------------------
# Worst endpoints, one line each, for the RTL owners
# ----------------------------------------------------------------------------

set handle [open $report_dir/place_worst_paths.txt w]
puts $handle [format "%-8s %-6s %-60s %s" slack_ps cells startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr cells }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  puts $handle [format "%-8.1f %-6d %-60s %s" $slack $cells $start $end]
}
close $handle

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

set scan_net [[ord::get_db_block] findNet scan_en]
if {$scan_net ne "NULL"} {
  puts "scan_en: [llength [$scan_net getITerms]] loads on the port net"
}
