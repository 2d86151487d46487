# ============================================================================
# handoff_views.tcl : hand-off SDC, abstract and timing views of a level
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set view   $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_db $build/6_final.odb
set ::clock_tree_built 1
set_wire_values

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# ----------------------------------------------------------------------------
# SDC of one mode, at every corner
# ----------------------------------------------------------------------------

# The constraints are read on the extracted layout with all three corners
# loaded, so that the port budgets name a reference register whose clock
# arrives at the mean at every corner. The SPEF is read again after the SDC
# because a load set after the first read is timed wrongly until then.
if {$view eq "sdc"} {
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach lib $::env(FLOW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  source $platform/liberty_suppressions.tcl
  foreach corner {SS TT FF} {
    read_spef -corner $corner $build/6_final_$corner.spef
  }
  read_sdc $::env(HANDOFF_SDC)
  foreach corner {SS TT FF} {
    read_spef -corner $corner $build/6_final_$corner.spef
  }
  write_sdc -no_timestamp $output

  # The writer names the slow library on every driving cell, which the
  # other corners cannot read, so the name is taken out.
  set constraints [open $output]
  set text [read $constraints]
  close $constraints
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  set constraints [open $output w]
  puts -nonewline $constraints $text
  close $constraints
  exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded the fast view gets the
# slow clock-to-output. The hand-off SDC is read without the driving cell on
# clk, because OpenROAD's view writer adds that buffer's delay to every arc.
set corner $::env(CORNER)
foreach lib $::env(FLOW_LIBS_$corner) {
  read_liberty $lib
}
source $platform/liberty_suppressions.tcl
read_spef $build/6_final_$corner.spef

set constraints [open $::env(HANDOFF_SDC)]
set text [read $constraints]
close $constraints
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{?clk\}?\]$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  puts "handoff_views: found $dropped driving cells on clk in $::env(HANDOFF_SDC), expected 1"
  exit 1
}
set view_sdc $::env(HANDOFF_WORK)/${level}_${corner}_view.sdc
set constraints [open $view_sdc w]
puts $constraints [join $kept "\n"]
close $constraints
read_sdc $view_sdc
read_spef $build/6_final_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $output
