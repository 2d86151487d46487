# ============================================================================
# lever_power.tcl : standard-cell power of a stage, before and after a lever
# ============================================================================

# A comparison, not a sign-off figure: TT power with the timer's default
# activity (data 0.1 a cycle), on the stage's own wire estimate. The lever
# is applied in this session only, and nothing is written back.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

set stage  $::env(LEVER_STAGE)
set lever  $::env(LEVER)
set output $::env(LEVER_REPORT)

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
define_corners SS FF TT
foreach corner {SS FF TT} {
  foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform/liberty_suppressions.tcl
read_db $build/$stage.odb
read_built_constraints
set_wire_values
set_dont_use $dont_use_cells
set_routing_resources

proc estimate {} {
  global stage
  if {$stage eq "5_1_grt"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc figures {} {
  with_output_to_variable text {report_power -corner TT -digits 4}
  set result {}
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      error "lever_power: no $group line in report_power"
    }
    dict set result $group [list $internal $switching $leakage $total]
  }
  set standard [expr {[lindex [dict get $result Total] 3] - [lindex [dict get $result Macro] 3]}]
  set leakage  [expr {[lindex [dict get $result Total] 2] - [lindex [dict get $result Macro] 2]}]
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  return [list [expr {1e3 * $standard}] [expr {1e3 * [lindex [dict get $result Clock] 3]}] \
    [expr {1e3 * $leakage}] [slack_of max SS] [tns_of max SS] [slack_of min FF] $slvt \
    [area_of [standard_cells]]]
}

set_power_activity -input -activity 0.1
estimate
set before [figures]

# ----------------------------------------------------------------------------
# Levers
# ----------------------------------------------------------------------------

switch -- $lever {
  recover_power {
    # Downsizing and swaps to a higher Vt on every path with slack
    repair_timing -recover_power 100
  }
  slvt_to_lvt {
    # Each SLVT cell off the clock network swapped for its LVT twin where
    # setup at SS and hold at FF keep their slack
    set swapped 0
    foreach inst [standard_cells] {
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
      set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
      set name [$inst getName]
      if {[get_lib_cells -quiet */$twin] eq ""} continue
      set slacks {}
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne ""} { lappend slacks $slack }
      }
      if {![llength $slacks] || [tcl::mathfunc::min {*}$slacks] < 30.0} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      incr swapped
    }
    puts "lever_power: $swapped SLVT cells swapped for LVT"
  }
  none {}
  default {
    error "lever_power: no lever $lever"
  }
}
estimate
set after [figures]

set handle [open $output w]
puts $handle "Lever $lever on $build/$stage.odb (TT, default activity 0.1)"
puts $handle [format "%-26s %12s %12s" figure before after]
foreach name {"standard cells (mW)" "clock network (mW)" "leakage (mW)" "setup WNS SS (ps)" "setup TNS SS (ps)" \
              "hold WNS FF (ps)" "SLVT cells" "cell area (um2)"} old $before new $after {
  puts $handle [format "%-26s %12.4f %12.4f" $name $old $new]
  puts [format "summary: %-26s %12.4f %12.4f" $name $old $new]
}
close $handle
