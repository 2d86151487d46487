# ============================================================================
# flat_timing.tcl : top and lanes timed flat with their parasitics
# ============================================================================

# Writes one table of measurements for one mode and corner. The judging is
# done by flat_timing.py and clock_report.py, which also catch a table that
# this script left unfinished.

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set lanes       $::env(FLAT_LANES)
set tree_built  $::env(FLAT_CLOCK_TREE)
set clock_rows  $::env(FLAT_CLOCK_REPORT)

set table [open $::env(FLAT_OUT).partial w]
puts $table [join [list meta $mode $corner $tree_built] \t]

# ----------------------------------------------------------------------------
# Design, both levels kept as a hierarchy
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier plc_top

# A cell that no Liberty file describes is linked as an empty box and would
# drop its paths without a word. Only physical cells may be boxes.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend boxes "[get_full_name $cell] ($master)"
  }
}
if {[llength $boxes]} {
  error "flat_timing: [llength $boxes] cells have no timing view: [lrange $boxes 0 9]"
}

foreach lane $lanes {
  if {[llength [get_cells -quiet $lane]] != 1} {
    error "flat_timing: no lane instance $lane in the top netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# A driver without loads, such as an unused register file output, has no
# wire to extract and is left out of the count
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially} $annotation \
        -> listed names partial]} {
  error "flat_timing: the parasitic annotation report could not be read"
}
proc has_loads {name} {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} { return 1 }
  set net [get_nets -quiet -of_objects $driver]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { return 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { return 1 }
  }
  return 0
}

set unannotated [lmap name [regexp -all -inline {\S+} $names] {
  if {[has_loads $name]} { set name } else { continue }
}]
puts $table [join [list annotation [llength $unannotated] $partial {*}[lrange $unannotated 0 9]] \t]

# ----------------------------------------------------------------------------
# Worst slack overall and across each lane boundary
# ----------------------------------------------------------------------------

# Paths through a lane's input pins start in the spine and end in the lane,
# because no port is combinational; those through its output pins go back.
proc worst_path {kind arguments} {
  set worst {none - -}
  foreach path_end [find_timing_paths {*}$arguments -path_delay $kind \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                             [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

foreach kind {max min} check {setup hold} {
  puts $table [join [list slack $check overall {*}[worst_path $kind {}]] \t]
}

foreach lane $lanes {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach kind {max min} check {setup hold} {
    puts $table [join [list slack $check $lane/in {*}[worst_path $kind [list -through $inputs]]] \t]
    puts $table [join [list slack $check $lane/out {*}[worst_path $kind [list -through $outputs]]] \t]
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals for the clock report (slow corner, mode func)
# ----------------------------------------------------------------------------

# The report measures the tree itself, so the derates that time its paths
# are taken off first: OCV is a margin of the checks, not a delay of the tree.
if {$clock_rows} {
  unset_timing_derate

  # A register file's write clock is no register clock to the timer, so the
  # clock pins of memories are added by hand
  set sinks [all_registers -clock_pins]
  foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]
          && [get_property $pin direction] eq "input"} {
        lappend sinks $pin
      }
    }
  }

  foreach pin $sinks {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set cell [get_property $pin instance]
    puts $table [join [list sink [join $clocks ,] [get_property $cell ref_name] \
                         [get_full_name $pin] [get_property $pin arrival_max_rise]] \t]
  }

  # The clock pin that strobes an endpoint: the only clock pin of its cell,
  # or for a register file the one of its port (rclk for r*, wclk for w*)
  proc strobe_of {pin} {
    set cell [get_property $pin instance]
    set candidates {}
    foreach other [get_pins -of_objects $cell] {
      if {[get_property $other is_register_clock] || [get_property $other is_clock]} {
        if {[get_property $other direction] eq "input"} { lappend candidates $other }
      }
    }
    if {[llength $candidates] == 1} { return [lindex $candidates 0] }
    set port [string index [get_property $pin name] 0]
    foreach candidate $candidates {
      if {[string index [get_property $candidate name] 0] eq $port} { return $candidate }
    }
    return ""
  }

  # Register pairs on each lane port. scan_en is held by case analysis in
  # this mode and reaches every flop, so it has no port registers to judge.
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      set port [get_property $pin name]
      if {$port in {clk scan_en}} continue
      set direction [get_property $pin direction]
      set launches [get_fanin -to $pin -startpoints_only]
      set captures {}
      foreach endpoint [get_fanout -from $pin -endpoints_only] {
        if {[get_property $endpoint is_port] || [get_property $endpoint is_register_clock]} continue
        lappend captures [strobe_of $endpoint]
      }
      foreach launch $launches {
        if {[get_property $launch is_port]} {
          set launch_name "[get_full_name $launch] (port)"
          set launch_time -
        } else {
          set launch_name [get_full_name $launch]
          set launch_time [get_property $launch arrival_max_rise]
        }
        foreach capture $captures {
          if {$capture eq ""} {
            puts $table [join [list pair $lane $port $direction $launch_name $launch_time - -] \t]
            continue
          }
          puts $table [join [list pair $lane $port $direction $launch_name $launch_time \
                               [get_full_name $capture] [get_property $capture arrival_max_rise]] \t]
        }
      }
    }
  }
}

puts $table done
close $table
file rename -force $::env(FLAT_OUT).partial $::env(FLAT_OUT)
