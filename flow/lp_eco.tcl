# ============================================================================
# lp_eco.tcl : flavour swaps on the routed gated-clock lane
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

read_corner_libraries
read_db $::env(START_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swaps of the plan
# ----------------------------------------------------------------------------

# Each swap keeps the cell's footprint and pins, so no wire changes. Hold
# cells carry do-not-touch, which is lifted for the swap and set again.
set swapped 0
set handle [open $::env(ECO_PLAN)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} { continue }
  lassign [split $line \t] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "lp_eco: no instance $name" }
  set master [[$inst getMaster] getName]
  if {$master ne $from} { error "lp_eco: $name is $master, the plan expects $from" }
  set target [$db findMaster $to]
  if {$target eq "NULL"} { error "lp_eco: no master $to" }
  if {[$target getWidth] != [[$inst getMaster] getWidth]} { error "lp_eco: $to is not the width of $from" }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $target
  $inst setDoNotTouch $touch
  puts "lp_eco: $name $from to $to"
  incr swapped
}
close $handle

write_db  $build/7_eco.odb
write_def $build/7_eco.def
puts "summary: $swapped cells swapped, no cell added, moved or removed, no wire changed"
