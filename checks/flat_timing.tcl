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
# Lane port budgets as the top meets them
# ----------------------------------------------------------------------------

# Each lane's budgets count from the mean clock arrival over its own
# registers, midway between early and late. Against it, the top's delay at
# an input pin is the latest (or earliest) arrival there, and at an output
# pin the external delay that the top's capture demands: the period plus
# the reference less the required time for setup, the reference less the
# required time for hold. The worst pin of each port is split into the
# station's clock and clock to output (or capture clock, setup and
# uncertainty), the repeaters' cell delays and the wire.
set period [get_property [get_clocks clk] period]
set references {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set lane [lindex [split $name /] 0]
  if {$lane ni $lanes || [get_property [get_property $pin instance] is_memory]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue

  # Spare flops have their clock tied off, and their arrival is infinite
  if {![string is double -strict $late] || ![string is double -strict $early] ||
      abs($late) > 1e9 || abs($early) > 1e9} {
    incr unclocked
    continue
  }
  dict lappend references $lane [expr {($late + $early) / 2.0}]
}
puts "flat_timing: $unclocked register clock pins in the lanes have no clock arrival and give no reference"

foreach lane $lanes {
  if {![dict exists $references $lane]} {
    error "flat_timing: no clocked register in $lane to count its budgets from"
  }
  set times [dict get $references $lane]
  dict set references $lane [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $table [join [list reference $lane [dict get $references $lane] [llength $times]] \t]
}

# Infinite arrivals are those of pins held constant by case analysis
proc extreme {kind values} {
  set values [lmap value $values {
    if {![string is double -strict $value] || abs($value) > 1e9} continue
    set value
  }]
  if {![llength $values]} { return "" }
  return [tcl::mathfunc::$kind {*}$values]
}

# Top-side parts of the worst path through a lane pin, {clock
# clock_to_output repeaters wire}. The wire runs up to the lane's first cell
# on an input and from the lane's last cell on an output.
proc budget_parts {pin side lane reference period} {
  set path_end [lindex [find_timing_paths -through $pin -path_delay $side] 0]
  if {$path_end eq ""} { return "" }
  set input [expr {[get_property $pin direction] eq "input"}]
  set arrivals {}
  set outside {}
  set outputs {}
  foreach point [get_property $path_end points] {
    set point_pin [get_property $point pin]
    lappend arrivals [get_property $point arrival]
    lappend outside [expr {![string match $lane/* [get_full_name $point_pin]]}]
    lappend outputs [expr {[get_property $point_pin direction] eq "output"}]
  }
  if {$input} {
    set last [lsearch $outside 0]
    set first 0
  } else {
    set first [expr {[lsearch -exact -all $outside 0] eq "" ? -1 : [lindex [lsearch -exact -all $outside 0] end]}]
    set last [expr {[llength $arrivals] - 1}]
  }
  if {$first < 0 || $last < 0 || $last <= $first} { return "" }
  set repeaters 0.0
  for {set index [expr {$first + 2}]} {$index < $last} {incr index} {
    if {[lindex $outputs $index] && [lindex $outside $index]} {
      set repeaters [expr {$repeaters + [lindex $arrivals $index] - [lindex $arrivals $index-1]}]
    }
  }
  set wire [expr {[lindex $arrivals $last] - [lindex $arrivals $first] - $repeaters}]
  if {!$input} {
    set required [get_property $path_end required]
    set capture [expr {$side eq "max" ? $period + $reference - $required : $reference - $required}]
    return [list $capture 0.0 $repeaters $wire]
  }
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return [list - - $repeaters $wire]
  }
  set clock_pin ""
  foreach candidate [get_pins -of_objects [get_property $start instance]] {
    if {[get_property $candidate is_register_clock]} { set clock_pin $candidate }
  }
  if {$clock_pin eq ""} { return "" }
  set clock_time [get_property $clock_pin arrival_${side}_rise]
  return [list [expr {$clock_time - $reference}] [expr {[lindex $arrivals 0] - $clock_time}] $repeaters $wire]
}

foreach lane $lanes {
  set reference [dict get $references $lane]
  set worst {}
  foreach pin [get_pins $lane/*] {
    set port [get_property $pin name]
    if {$port eq "clk"} continue
    set group [regsub {\[.*} $port {}]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set late [extreme max [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
      set early [extreme min [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]
      set values [list max [expr {$late eq "" ? "" : $late - $reference}] \
                       min [expr {$early eq "" ? "" : $early - $reference}]]
    } else {
      set late [extreme max [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
      set early [extreme min [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      set timed_setup [expr {$late ne "" && $setup ne "" && abs($setup) < 1e6}]
      set timed_hold [expr {$early ne "" && $hold ne "" && abs($hold) < 1e6}]
      set values [list max [expr {$timed_setup ? $period + $reference - ($late + $setup) : ""}] \
                       min [expr {$timed_hold ? $reference - ($early - $hold) : ""}]]
    }
    foreach {side value} $values {
      set key [list $group $direction $side]
      # The worst pin: the largest delay on the late side, the smallest on the early side
      if {![dict exists $worst $key]} {
        dict set worst $key [list $value $pin]
        continue
      }
      set held [lindex [dict get $worst $key] 0]
      if {$held eq ""} continue
      if {$value eq "" || ($side eq "max" && $value > $held) || ($side eq "min" && $value < $held)} {
        dict set worst $key [list $value $pin]
      }
    }
  }
  dict for {key entry} $worst {
    lassign $key group direction side
    lassign $entry value pin
    if {$value eq ""} {
      puts $table [join [list budget $lane $group $direction $side none [get_full_name $pin]] \t]
      continue
    }
    set parts [budget_parts $pin $side $lane $reference $period]
    if {$parts eq ""} { set parts {- - - - -} }
    puts $table [join [list budget $lane $group $direction $side $value [get_full_name $pin] \
                         {*}[lrange $parts 0 3]] \t]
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
