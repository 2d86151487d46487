# ============================================================================
# reset_paths.tcl : every path from the reset ports is bounded
# ============================================================================

# Preset and clear arcs are timed, so that a path through an asynchronously
# set or cleared register counts as a path from the reset port. The ports
# get a clocked arrival here only, so that a path that no exception names is
# timed as an ordinary path and listed, where the constraints alone would
# leave it unclocked and unreported.

foreach library $::env(RESET_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(RESET_NETLISTS) {
  read_verilog $netlist
}
link_design plc_top

# A cell without a timing view would drop its paths without a word. Only
# physical cells may be boxes.
set boxes {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] ne ""} continue
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes]} {
  error "reset_paths: [llength $boxes] cells have no timing view: [lrange $boxes 0 9]"
}

set sta_preset_clear_arcs_enabled 1
read_sdc $::env(RESET_SDC)
set_input_delay 0 -clock clk [get_ports {rst_n axil_rst_n}]

# ----------------------------------------------------------------------------
# Paths from each reset port
# ----------------------------------------------------------------------------

# The reset-masked outputs that the constraints list
set masked {}
foreach port $reset_outputs {
  lappend masked [get_full_name $port]
}

set report [open $::env(RESET_OUT).partial w]
foreach port {rst_n axil_rst_n} {
  set ends [find_timing_paths -from [get_ports $port] -group_path_count 1000000 \
              -endpoint_path_count 1 -path_delay max]
  puts $report "port $port [llength $ends]"
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {[$end is_path_delay]} {
      puts $report "bounded $port $pin [format %.1f [expr {[$end slack] * 1e12}]]"
    } elseif {[lsearch -exact $masked $pin] >= 0} {
      puts $report "masked $port $pin"
    } else {
      puts $report "unconstrained $port $pin"
    }
  }
}
close $report
file rename -force $::env(RESET_OUT).partial $::env(RESET_OUT)
