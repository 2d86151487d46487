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

# ----------------------------------------------------------------------------
# Forwarded AXI4-Lite clock
# ----------------------------------------------------------------------------

# The divider's gate drove the axil_aclk port straight, and sign-off wants a
# buffer at every switching port. The buffer stands at the port and drives
# it alone, so that the tree of axil_clk stays on the gate's net.
# The gate's net is renamed first, so that the port and its own net share
# the name axil_aclk. A netlist written from the DEF otherwise joins the
# two nets through the port's name, which closes a loop through the buffer.
set port     [$block findBTerm axil_aclk]
set gate_net [$port getNet]
$gate_net rename axil_clk_root
set port_box [$port getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] axil_aclk_port_buffer]
$buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + 1000}]
$buffer setPlacementStatus PLACED
set port_net [odb::dbNet_create $block axil_aclk]
$port_net setSigType CLOCK
$port disconnect
$port connect $port_net
[$buffer findITerm A] connect $gate_net
[$buffer findITerm Y] connect $port_net
set_dont_touch [get_cells axil_aclk_port_buffer]
