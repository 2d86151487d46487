# ============================================================================
# setup.tcl : views, wire values and constraints for every stage
# ============================================================================

# The kit's files and the level's views come from flow.mk through the
# environment: FLOW_LEFS (technology first) and FLOW_LIBS_<corner>.

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set site     asap7sc7p5t

proc read_libraries {corner} {
  global platform
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
  }
  source $platform/liberty_suppressions.tcl
}

# The platform's values, with clock wires priced on M5 and resistances for
# the M8 and M9 straps, which the platform leaves at zero
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Routing layers by level
# ----------------------------------------------------------------------------

# Signal layers; M8 and M9 carry power only. The top layer of each level
# keeps 15% of its tracks in reserve against 25% below, since no pins and
# fewer vias need room on it.
set routing_layers {
  plc_lane {M2 M6}
  plc_top  {M2 M7}
}

proc set_routing_resources {} {
  global level routing_layers
  lassign [dict get $routing_layers $level] bottom top
  set tech  [ord::get_db_tech]
  set below [$tech findRoutingLayer [expr {[[$tech findLayer $top] getRoutingLevel] - 1}]]
  set_routing_layers -signal $bottom-$top -clock M4-$top
  set_global_routing_layer_adjustment $bottom-[$below getName] 0.25
  set_global_routing_layer_adjustment $top 0.15

  # Vertical routes overflowed M3 by a track at both levels while the router
  # still found free tracks there: up the lane's register file pin edges,
  # beside the strips that keep M3 clear along each pin edge, and in the
  # top's logic beside lane 7. The lane's M5 then overflowed in the same way.
  set_global_routing_layer_adjustment M3 0.20
  if {$level eq "plc_lane"} {
    set_global_routing_layer_adjustment M5 0.20
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
}

# The scan flop that drives a pin, found back through buffers and inverters
proc driving_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} { return $inst }
    if {![regexp {^(BUF|INV)} $master]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The top's u_scan_pipe registers are links of the lane chains that the RTL
# already wires. They join none of the top's own chains. The input links stay
# plain flops; the output links become scan flops (scan_swap.tcl).
set scan_chain_links {*u_scan_pipe*}

# Resizer choices follow the synthesis cell policy
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL*}
