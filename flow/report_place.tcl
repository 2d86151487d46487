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

# ----------------------------------------------------------------------------
# Spine stations (top)
# ----------------------------------------------------------------------------

# For each lane, the registers that drive its inputs, found back through
# buffers, and how far they sit from the lane's pins
if {$level eq "plc_top"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set handle [open $report_dir/place_stations.txt w]
  puts $handle "Registers that drive each lane's inputs, by port group, and their distance"
  puts $handle "from the pin they drive (um)."
  puts $handle [format "%-9s %-8s %-9s %-9s %-9s %s" lane group registers mean_dx mean_dy max]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "plc_lane"} { lappend lanes [$inst getName] }
  }
  foreach name [lsort -dictionary $lanes] {
    set lane [$block findInst $name]
    foreach group {station other} {
      set sum_dx 0.0
      set sum_dy 0.0
      set worst 0.0
      set count 0
      foreach iterm [$lane getITerms] {
        set port [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $port eq "clk"} continue
        set is_station [regexp {^(rec_|cfg_|rst_n)} $port]
        if {$is_station != ($group eq "station")} continue
        set register [driving_register $iterm]
        if {$register eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set reg_box [$register getBBox]
        set dx [expr {abs([$reg_box xMin] - [$pin_box xMin]) / double($dbu)}]
        set dy [expr {abs([$reg_box yMin] - [$pin_box yMin]) / double($dbu)}]
        set sum_dx [expr {$sum_dx + $dx}]
        set sum_dy [expr {$sum_dy + $dy}]
        set worst [expr {max($worst, $dx + $dy)}]
        incr count
      }
      set divisor [expr {max($count, 1)}]
      puts $handle [format "%-9s %-8s %-9d %-9.1f %-9.1f %.1f" $name $group $count \
        [expr {$sum_dx / $divisor}] [expr {$sum_dy / $divisor}] $worst]
    }
  }
  close $handle
}
