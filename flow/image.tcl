# ============================================================================
# image.tcl : picture of a placed or routed level for the documents
# ============================================================================

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(IMAGE_STAGE).def

# Macros, blockages, cells and signal wires; supply wires, tracks, fillers
# and taps would hide the arrangement. The top's cells are too small to
# see, so a map of their density stands in for them.
set shown {
  Nets/Power false  Nets/Ground false  Nets/Signal true  Nets/Clock true
  Tracks/Pref false  Tracks/Non\ Pref false  Instances/Physical/* false
}
if {$::env(LEVEL) eq "plc_top"} {
  lappend shown Instances/StdCells/* false Heat\ Maps/Placement\ Density true
}

set options {}
foreach {control visible} $shown {
  lappend options -display_option [list $control $visible]
}
save_image -width 480 {*}$options $::env(IMAGE)
