# ============================================================================
# export_stage.tcl : netlist and parasitics of one flow stage
# ============================================================================

# Lets the checks run on a stage before the final layout exists. A routed
# stage is extracted with the platform's rules; an earlier one gets the
# placement estimate with the flow's wire values, and its figures are then
# estimates.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set stage $::env(EXPORT_STAGE)
set out   $::env(EXPORT_DIR)

read_libraries SS
read_db $build/$stage.odb
set_wire_values

if {$::env(EXPORT_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef
} else {
  estimate_parasitics -placement -spef_file $out/$level.spef
}

write_verilog $out/$level.v
