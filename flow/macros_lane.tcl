# ============================================================================
# macros_lane.tcl : lane macros in two rows, pin edges on channels
# ============================================================================

# The word-queue macros take column 0 of each row, nearest the lane's pins.
# The tile-state macros fill columns 1 to 4, the first four (by name) in the
# south row and the rest in the north row.

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set queue_macros [macros_of fakeregfile_64x64]
set state_macros [macros_of fakeregfile_128x64]
if {[llength $queue_macros] != 2 || [llength $state_macros] != 8} {
  error "macros_lane: expected 2 queue and 8 state macros, found\
    [llength $queue_macros] and [llength $state_macros]"
}

foreach slot $macro_slots {
  lassign $slot master row column x y orientation
  if {$column == 0} {
    set index [expr {$row eq "south" ? 0 : 1}]
    set name  [lindex $queue_macros $index]
  } else {
    set index [expr {($row eq "south" ? 0 : 4) + $column - 1}]
    set name  [lindex $state_macros $index]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "macros_lane: $name at $x $y $orientation ($row row, column $column)"
}

# ----------------------------------------------------------------------------
# Pin escape strips
# ----------------------------------------------------------------------------

# Global placement keeps a strip beside each macro's pin edge free of cells,
# so that channel logic does not crowd the pins' M4 stubs and their vias.
# The blockage is soft because the strip's row ends hold fixed endcaps. It
# reaches past the macro's ends, because the vertical routes that turn round
# a pin edge's corner overflowed M3 just outside it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set corner_reach 2.0
foreach name [concat $queue_macros $state_macros] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set x_pin [expr {double([$box xMin]) / $dbu}]
  create_blockage -soft -region [list [expr {$x_pin - $pin_escape}] \
    [expr {double([$box yMin]) / $dbu - $corner_reach}] \
    $x_pin [expr {double([$box yMax]) / $dbu + $corner_reach}]]
}
