# ============================================================================
# clock_top.tcl : lane clock pins off the top's tree
# ============================================================================

# The tree builder would balance the lanes' clk pins as leaves of the top's
# own tree. They leave the clock net here, and lane_branches.tcl builds the
# trunk up the spine to them once the top's own tree stands.

set lane_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "plc_lane"} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "clock_top: [$inst getName]/clk is not connected"
  }
  $iterm disconnect
  lappend lane_clock_pins $iterm
}
puts "clock_top: [llength $lane_clock_pins] lane clock pins taken off the tree"
