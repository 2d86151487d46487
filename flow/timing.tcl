# ============================================================================
# timing.tcl : corners, clock arrivals and hold cells after placement
# ============================================================================

# Sourced after setup.tcl by the clock tree, routing and final stages.

# ----------------------------------------------------------------------------
# Both corners in one session
# ----------------------------------------------------------------------------

# SS for setup, FF for hold. The level's views and the timing views of a
# lane come from flow.mk, one list for each corner.
proc read_corner_libraries {} {
  global platform
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib $::env(FLOW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  source $platform/liberty_suppressions.tcl
}

# The SDC read again with the tree built, so that the port budgets count
# from the tree's mean arrival. scan_en stays free, so that hold repair
# covers the shift paths as well.
proc read_built_constraints {} {
  set ::scan_en_free 1
  set ::clock_tree_built 1
  read_constraints
  if {$::level eq "plc_lane"} {
    set ::spine_references [list [mean_register SS] [mean_register FF]]
    set ::spine_output_arrivals [list [arrival_at [lindex $::spine_references 0] SS late] \
                                      [arrival_at [lindex $::spine_references 1] FF early]]
    puts "read_built_constraints: late budgets from [lindex $::spine_references 0],\
      early from [lindex $::spine_references 1], output budgets from $::spine_output_arrivals ps"
    read_constraints
  }
}

# Register clock pin nearest the mean arrival of the registers in one corner,
# midway between early and late as the port budgets count it; macros and
# clock gates are no sinks
proc mean_register {corner} {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ICG|fakeregfile)} [get_property $cell ref_name]]} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
  }
  if {![llength $times]} {
    error "mean_register: no register arrivals at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / double([llength $times])}]
  set best [lindex $times 0]
  foreach entry $times {
    if {abs([lindex $entry 1] - $mean) < abs([lindex $best 1] - $mean)} { set best $entry }
  }
  return [lindex $best 0]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Early or late rising arrival of a register clock pin in one corner, in ps
proc arrival_at {name corner which} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "arrival_at: no arrival of $name at $corner"
  }
  return [format %.1f [set $which]]
}

# Latest rising arrival of a clock pin in one corner, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  return ""
}

# Register clock pins, apart from the macros', the clock gates' and those
# on the early tree (a net named *early_clock*), or only the last with early set
proc register_clock_pins {{early 0}} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|fakeregfile|plc_lane)} $master]} continue
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set on_early 0
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set on_early [string match *early_clock* [[$iterm getNet] getName]]
    }
    if {$on_early == $early} { lappend pins $pin }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [regexp {^(rclk|wclk|clk)$} [[$iterm getMTerm] getName]]} {
        if {[$iterm getNet] ne "NULL"} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}

# A lane's own insertion from its clk pin to its registers, in ps, as its
# timing view of the corner gives it (max_clock_tree_path, rising), at the
# slew that its clk pin sees
proc lane_insertion {corner slew} {
  foreach lib $::env(FLOW_LIBS_$corner) {
    if {![string match *plc_lane_*.lib $lib]} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} \
            $text -> template values]} {
      error "lane_insertion: no max_clock_tree_path in $lib"
    }
    set values [split $values ,]
    if {$template eq "scalar"} { return [lindex $values 0] }
    set pattern {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}
    regexp [string map [list TEMPLATE $template] $pattern] $text -> index
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  error "lane_insertion: the $corner views hold no lane"
}

# Worst slew at a pin over the corners, in ps. A lane's insertion changes
# by under 3 ps over the slews of its clk pin, so the FF lookup takes the
# SS slew too.
proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

# Lane clock pins, as {instance pin} pairs of the timer
proc lane_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "plc_lane"} {
      lappend pins [list [$inst getName] [get_pins [$inst getName]/clk]]
    }
  }
  return [lsort -dictionary -index 0 $pins]
}

# {minimum mean maximum} of the arrivals at a list of pins
proc arrival_spread {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return {0 0 0} }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Cell area and hold cells
# ----------------------------------------------------------------------------

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend cells $inst
  }
  return $cells
}

proc area_of {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Hold repair with the kit's two largest HB delay cells in LVT, and no other
# buffer, allowed for this repair alone. They give the most delay for their
# area, and LVT delay spreads least between SS and FF (1.8 against 2.0).
# Setup repair afterwards may size some of them into plain buffers. The
# names of the cells that it adds go to STAGE_hold_cells.txt, started
# afresh by the stage's first repair.
#
# Hold may take setup slack. The lane's port window (300 ps late, 120 ps
# early) leaves less room than the delay cells' spread between SS and FF
# needs, and hold across the lane boundary must close in flat timing, where
# the station registers leave far more setup room than the 300 ps budget.
proc repair_hold {stage margin} {
  global build dont_use_cells
  set before [instance_names]
  set_dont_use [get_lib_cells {*/BUF* */HB1xp67_* */HB2xp67_*}]
  unset_dont_use [get_lib_cells {*/HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  # A delay cell on an output port's own net would drive the port's load, so
  # those nets are held and the cells go ahead of the port's driver.
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend port_nets $net
    }
  }
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
  unset_dont_use [get_lib_cells */BUF*]
  set_dont_use $dont_use_cells
  set mode [expr {[info exists ::hold_list_started] ? "a" : "w"}]
  set ::hold_list_started 1
  set handle [open $build/${stage}_hold_cells.txt $mode]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $handle [$inst getName]
    }
  }
  close $handle
  hold_cells_fixed
}

# Hold repair inserts whole delay cells of 25 to 35 ps at FF, so a chain
# ends up to a cell over its need, and each ps over costs two to three at
# SS. Each delay cell steps down in size while hold through it stays above
# the margin at both corners.
proc trim_hold_cells {margin} {
  set smaller {
    HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
    HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
  }
  set steps 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $smaller $master]} continue
    set name [$inst getName]
    set pin  [get_pins $name/Y]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set stepped 0
    while {[dict exists $smaller $master]} {
      set next [dict get $smaller $master]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
      if {[get_property $pin slack_min] < $margin} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        break
      }
      set master $next
      incr steps
      set stepped 1
    }
    $inst setDoNotTouch $kept
    incr cells $stepped
  }
  puts "trim_hold_cells: $cells delay cells made smaller in $steps steps"
}

# Delay cells on paths that miss setup step down a ladder ordered by delay
# at SS, through the SLVT sizes, while hold keeps its margin. An SLVT delay
# cell costs about 1.65 ps at SS for each ps that it gives at FF, against
# 1.77 for LVT and 1.95 for RVT, so a port path that must hold at FF and
# meet setup at SS gains from it.
proc ease_hold_cells {margin {target 0.0}} {
  set ladder {
    HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL
    HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL
  }
  set steps 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set step [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$step < 0} continue
    set name [$inst getName]
    set pin  [get_pins $name/Y]
    if {[get_property $pin slack_max] >= $target} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set stepped 0
    while {$step + 1 < [llength $ladder] && [get_property $pin slack_max] < $target} {
      set next [lindex $ladder [expr {$step + 1}]]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
      if {[get_property $pin slack_min] < $margin} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $ladder $step]] 0]
        break
      }
      incr step
      incr steps
      set stepped 1
    }
    $inst setDoNotTouch $kept
    incr cells $stepped
  }
  puts "ease_hold_cells: $cells delay cells on setup misses made faster in $steps steps"
}

# Setup repair after hold repair resized hold cells into fast buffers, and the
# next hold repair then added more, so every hold cell is kept as placed.
proc hold_cells_fixed {} {
  set cells [hold_cells]
  set kept 0
  foreach inst $cells {
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr kept
  }
  puts "repair_hold: $kept hold cells kept from resizing"
}

# Hold cells of this and earlier stages that the database still holds
proc hold_cells {} {
  global build
  set block [ord::get_db_block]
  set found {}
  foreach list [glob -nocomplain $build/*_hold_cells.txt] {
    set handle [open $list]
    foreach name [split [read $handle] "\n"] {
      if {$name eq ""} continue
      set inst [$block findInst $name]
      if {$inst ne "NULL"} { dict set found $name $inst }
    }
    close $handle
  }
  return [dict values $found]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc slack_of {kind corner} {
  set path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $path]} { return 0.0 }
  return [get_property [lindex $path 0] slack]
}

proc tns_of {kind corner} {
  return [total_negative_slack -corner $corner -$kind]
}

# One line a figure in reports/STAGE_summary.txt, and the same on stdout
proc write_stage_summary {stage} {
  global build level
  file mkdir $build/reports
  set lines {}
  foreach corner {SS FF} {
    lappend lines [format "%-28s %9.1f ps" "setup WNS $corner" [slack_of max $corner]]
    lappend lines [format "%-28s %9.1f ps" "setup TNS $corner" [tns_of max $corner]]
    lappend lines [format "%-28s %9.1f ps" "hold WNS $corner" [slack_of min $corner]]
    lappend lines [format "%-28s %9.1f ps" "hold TNS $corner" [tns_of min $corner]]
  }
  foreach corner {SS FF} {
    lassign [arrival_spread [register_clock_pins] $corner] low mean high
    lappend lines [format "%-28s %9.1f %9.1f %9.1f ps (min mean max)" \
      "register clock $corner" $low $mean $high]
    set early [register_clock_pins 1]
    if {[llength $early]} {
      lassign [arrival_spread $early $corner] low mean high
      lappend lines [format "%-28s %9.1f %9.1f %9.1f ps (min mean max)" \
        "early register clock $corner" $low $mean $high]
    }
    set macros [macro_clock_pins]
    if {[llength $macros]} {
      lassign [arrival_spread $macros $corner] low mean high
      lappend lines [format "%-28s %9.1f %9.1f %9.1f ps (min mean max)" \
        "macro clock $corner" $low $mean $high]
    }
  }
  foreach corner {SS FF} {
    foreach entry [lane_clock_pins] {
      lassign $entry name pin
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} continue
      set inside [lane_insertion $corner [pin_slew $pin]]
      lappend lines [format "%-28s %9.1f %9.1f ps (pin, registers' mean)" \
        "$name clock $corner" $arrival [expr {$arrival + $inside}]]
    }
  }
  set cells [standard_cells]
  set area  [area_of $cells]
  set hold {}
  foreach inst $cells {
    if {[regexp {^hold(_route_)?\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
      lappend hold $inst
    }
  }
  set hold_area [area_of $hold]
  lappend lines [format "%-28s %9d" "standard cells" [llength $cells]]
  lappend lines [format "%-28s %9.1f um2" "standard cell area" $area]
  lappend lines [format "%-28s %9d" "hold cells" [llength $hold]]
  lappend lines [format "%-28s %9.1f um2 (%.2f%% of cell area)" "hold cell area" \
    $hold_area [expr {100.0 * $hold_area / max($area, 1.0)}]]

  set handle [open $build/reports/${stage}_summary.txt w]
  foreach line $lines {
    puts $handle $line
    puts "summary: $line"
  }
  close $handle
}
