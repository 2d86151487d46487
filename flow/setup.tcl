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

# Lanes route M2 to M6 and the top M2 to M7; M8 and M9 carry power only.
# The top layer of each level keeps 15% of its tracks in reserve against 25%
# below, since no pins and fewer vias need room on it.
proc set_routing_resources {} {
  global level
  set top_layer [expr {$level eq "plc_lane" ? "M6" : "M7"}]
  set below     [expr {$level eq "plc_lane" ? "M5" : "M6"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$below 0.25
  set_global_routing_layer_adjustment $top_layer 0.15
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
}

# Resizer choices follow the synthesis cell policy
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL*}
