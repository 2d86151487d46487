# ============================================================================
# rf_gates_report.tcl : register-file clock gates, enables and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

set stage  $::env(REPORT_STAGE)
set output $::env(REPORT_FILE)

read_corner_libraries
read_db $build/$stage.odb

# Before the tree the clocks are ideal, so each gate's clock pin is given
# the latency that the tree will build: the planned lead of its register
# file pin over the flops, plus the gate's own delay at SS. The gates'
# clock pins are given the transition that a built tree gives, since the
# unbuilt clock net would put over 200 ps of delay into each gate.
set placed      [expr {$stage in {2_floorplan 3_place}}]
set rf_lead     60.0
set tree_slew   40.0
if {$placed} {
  read_constraints
} else {
  read_built_constraints
}
set_wire_values
if {[file exists $build/${stage}_SS.spef]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gates of the register-file clock pins
# ----------------------------------------------------------------------------

set entries {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    set gate ""
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
          set gate [[$candidate getInst] getName]
        }
      }
    }
    if {$gate eq ""} {
      error "rf_gates_report: [$inst getName]/$pin has no clock gate of its own"
    }
    lappend entries [list [$inst getName] $pin $gate]
  }
}
if {![llength $entries]} {
  error "rf_gates_report: no register files in $build/$stage.odb"
}
set entries [lsort -index 0 $entries]

proc gate_delay {gate corner} {
  with_output_to_variable text {
    report_dcalc -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] -corner $corner -max -digits 2
  }
  set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
  if {![llength $delays]} {
    error "rf_gates_report: no delay of $gate at $corner"
  }
  return [tcl::mathfunc::max {*}[lmap {- value} $delays {set value}]]
}

if {$placed} {
  foreach entry $entries {
    set gate [lindex $entry 2]
    foreach corner {SS FF} {
      set_assigned_transition -scene $corner $tree_slew [get_pins $gate/CLK]
    }
    set_clock_latency -clock clk [expr {-($rf_lead + [gate_delay $gate SS])}] [get_pins $gate/CLK]
  }
}

# ----------------------------------------------------------------------------
# Figures of each gate and pin
# ----------------------------------------------------------------------------

proc setup_slack {pin corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

proc slew_at {pin corner} {
  with_output_to_variable text {report_slews -corner $corner -digits 2 [get_pins $pin]}
  set values [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text]
  if {![llength $values]} {
    error "rf_gates_report: no slew at $pin at $corner"
  }
  return [tcl::mathfunc::max {*}[lmap {- value} $values {set value}]]
}

# Worst hold at FF of each macro's inputs, by the clock that captures them
set hold {}
set hold_pins 0
set hold_failing 0
foreach macro [lsort -unique [lmap entry $entries {lindex $entry 0}]] {
  foreach path [find_timing_paths -path_delay min -corner FF -to [get_pins $macro/*] \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set clock_pin [expr {[string match */r* $endpoint] ? "rclk" : "wclk"}]
    set key $macro/$clock_pin
    incr hold_pins
    if {$slack < 0} { incr hold_failing }
    if {![dict exists $hold $key] || $slack < [lindex [dict get $hold $key] 0]} {
      dict set hold $key [list $slack [lindex [split $endpoint /] end]]
    }
  }
}

set lines {}
set figures {}
foreach entry $entries {
  lassign $entry macro pin gate
  set master [get_property [get_cells $gate] ref_name]
  set enable [setup_slack $gate/ENA SS]
  if {$enable eq ""} {
    error "rf_gates_report: the enable of $gate has no setup check"
  }
  set delay_ss [gate_delay $gate SS]
  set slew_ss  [slew_at $macro/$pin SS]
  set slew_ff  [slew_at $macro/$pin FF]
  set hold_slack ""
  set hold_pin   -
  if {[dict exists $hold $macro/$pin]} {
    lassign [dict get $hold $macro/$pin] hold_slack hold_pin
  }
  if {$placed} {
    set arrival_ss -
    set arrival_ff -
  } else {
    set arrival_ss [format %.1f [clock_arrival [get_pins $macro/$pin] SS]]
    set arrival_ff [format %.1f [clock_arrival [get_pins $macro/$pin] FF]]
  }
  lappend lines [format "%-48s %-4s %-18s %8.1f %7.1f %8s %8s %7.1f %7.1f %8s %s" $macro $pin $master \
    $enable $delay_ss $arrival_ss $arrival_ff $slew_ss $slew_ff \
    [expr {$hold_slack eq "" ? "-" : [format %.1f $hold_slack]}] $hold_pin]
  dict lappend figures enable $enable
  dict lappend figures slew_ss $slew_ss
  dict lappend figures slew_ff $slew_ff
  if {$hold_slack ne ""} { dict lappend figures hold $hold_slack }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $output w]
puts $handle "Register-file clock gates of $build/$stage.odb, $parasitics"
if {$placed} {
  puts $handle "Ideal clocks: each gate's clock pin takes $tree_slew ps of transition and is set $rf_lead ps\
    plus its SS delay ahead of the flops."
}
puts $handle ""
puts $handle [format "%-48s %-4s %-18s %8s %7s %8s %8s %7s %7s %8s %s" macro pin gate enable_ss delay_ss \
  arrive_ss arrive_ff slew_ss slew_ff hold_ff worst_hold_pin]
foreach line $lines {
  puts $handle $line
}
puts $handle ""

set summary {}
lappend summary [format "%-36s %d" "register-file clock gates" [llength $entries]]
lappend summary [format "%-36s %.1f ps" "worst enable setup SS" [tcl::mathfunc::min {*}[dict get $figures enable]]]
lappend summary [format "%-36s %.1f ps" "worst clock pin transition SS" [tcl::mathfunc::max {*}[dict get $figures slew_ss]]]
lappend summary [format "%-36s %.1f ps" "worst clock pin transition FF" [tcl::mathfunc::max {*}[dict get $figures slew_ff]]]
if {[dict exists $figures hold]} {
  lappend summary [format "%-36s %.1f ps (%d of %d input pins below 0)" "worst register-file hold FF" \
    [tcl::mathfunc::min {*}[dict get $figures hold]] $hold_failing $hold_pins]
}
if {!$placed} {
  set pins [lmap entry $entries {get_pins [lindex $entry 0]/[lindex $entry 1]}]
  foreach corner {SS FF} {
    lassign [arrival_spread $pins $corner] low mean high
    lassign [arrival_spread [register_clock_pins] $corner] - register_mean -
    lappend summary [format "%-36s %.1f %.1f %.1f ps, skew %.1f ps, lead %.1f ps on flops at %.1f ps" \
      "macro pin insertion $corner" $low $mean $high [expr {$high - $low}] [expr {$register_mean - $mean}] \
      $register_mean]
  }
}
foreach line $summary {
  puts $handle $line
  puts "summary: $line"
}
close $handle
