# ============================================================================
# image.tcl : picture of a placed level for the documents
# ============================================================================

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/3_place.def

# Cells, macros and blockages; supply wires, rails and tracks would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/Pref Tracks/Non\ Pref
                 Instances/Physical/*} {
  lappend hidden -display_option [list $control false]
}
save_image -width 640 {*}$hidden $::env(IMAGE)
