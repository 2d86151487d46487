# ============================================================================
# ir_estimate.tcl : static drop at the specification's macro power
# ============================================================================

foreach name {IR_LEFS IR_DEF IR_POWER IR_MACRO_MW IR_VOLTS IR_LIMIT IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR ir_estimate: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(IR_LEFS) $::env(IR_DEF) $::env(IR_POWER)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "ERROR ir_estimate: $file is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef $::env(IR_LEFS) { read_lef $lef }
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The kit's sheet and cut resistances, the values that sign-off reads
# in place of the platform LEF's (which has none on M8 and M9).
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# Cells keep their power on the workload. Each register file counts with
# the specification's figure in place of its Liberty power.
set macro_watts [dict create]
foreach entry $::env(IR_MACRO_MW) {
  lassign [split $entry =] master milliwatts
  dict set macro_watts $master [expr {$milliwatts / 1000.0}]
}
# Instance power of one sign-off power run, by instance; a register file's
# figure is replaced, and the sum over those replaced is returned too
proc read_power {file macro_watts} {
  set handle [open $file]
  gets $handle header
  if {[lindex [split $header \t] 5] ne "total_w"} {
    puts "ERROR ir_estimate: $file has no total_w column"
    exit 1
  }
  set watts [dict create]
  set total 0.0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set power [lindex $fields 5]
    if {[dict exists $macro_watts [lindex $fields 1]]} {
      set power [dict get $macro_watts [lindex $fields 1]]
    }
    dict set watts [lindex $fields 0] $power
    set total [expr {$total + $power}]
  }
  close $handle
  return [list $watts $total]
}

set watts [lindex [read_power $::env(IR_POWER) $macro_watts] 0]

# A hardened block draws its own run's power with its register files at the
# specification's figure, in place of the power that the top's run gives it
set block_watts [dict create]
if {[info exists ::env(IR_BLOCKS)]} {
  foreach entry $::env(IR_BLOCKS) {
    lassign [split $entry =] master file
    if {![file readable $file]} {
      puts "ERROR ir_estimate: $file is missing"
      exit 1
    }
    dict set block_watts $master [lindex [read_power $file $macro_watts] 1]
    puts [format "ir_estimate: %s at %.2f mW" $master [expr {[dict get $block_watts $master] * 1e3}]]
  }
}

set counted 0
set total 0.0
set replaced 0
foreach inst [$block getInsts] {
  set name   [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set power [dict get $macro_watts $master]
    incr replaced
  } elseif {[dict exists $block_watts $master]} {
    set power [dict get $block_watts $master]
    incr replaced
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
  incr counted
}
if {$replaced == 0 || $counted < [dict size $watts] / 2} {
  puts "ERROR ir_estimate: $counted instances matched the power file and $replaced macros or blocks were found"
  exit 1
}
puts [format "ir_estimate: %.2f mW over %d instances, %d macros or blocks at the specification's macro power" \
  [expr {$total * 1e3}] $counted $replaced]

# ----------------------------------------------------------------------------
# Sources and solution
# ----------------------------------------------------------------------------

# Worst drop of one net in its voltage file, in percent of the supply
proc worst_drop {net_name volts} {
  set handle [open $::env(IR_OUT)/$net_name.voltage.csv]
  gets $handle
  set drop ""
  set place ""
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set value [expr {abs([lindex $fields 5] - $volts)}]
    if {$drop eq "" || $value > $drop} {
      set drop  $value
      set place "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $handle
  if {$drop eq ""} {
    puts "ERROR ir_estimate: no voltages for $net_name"
    exit 1
  }
  set percent [expr {100.0 * $drop / $::env(IR_VOLTS)}]
  puts [format "ir_estimate: %s %.2f mV, %.3f%% of %.2f V, at %s" \
    $net_name [expr {$drop * 1e3}] $percent $::env(IR_VOLTS) $place]
  return $percent
}

# Feed points of each net as a sign-off configuration lists them
proc read_sources {file net_name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "\nsources.$net_name = \[" $text]
  if {$start < 0} {
    return {}
  }
  set end  [string first "\n\]" $text $start]
  set body [string range $text $start $end]
  return [regexp -all -inline {\[\s*"[^"]+",\s*[-0-9.]+,\s*[-0-9.]+\s*\]} $body]
}

# Without a list, a block is fed along its supply pins on their top layer,
# one source every micron, as the parent's straps would feed it
file mkdir $::env(IR_OUT)
set worst 0.0
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set volts  [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) : 0.0}]
  set sources $::env(IR_OUT)/$net_name.vsrc

  if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set points [read_sources $::env(IR_SOURCES) $net_name]
    if {$points eq ""} {
      puts "ERROR ir_estimate: $::env(IR_SOURCES) lists no sources of $net_name"
      exit 1
    }
    set handle [open $sources w]
    foreach point $points {
      lassign [split [string trim $point {[] }] ,] layer x y
      puts $handle [format "%.3f, %.3f, 1.000, %.3f" $x $y $volts]
    }
    close $handle
    puts "ir_estimate: $net_name fed at [llength $points] points of $::env(IR_SOURCES)"
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
    set worst [expr {max($worst, [worst_drop $net_name $volts])}]
    continue
  }
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pins $box }
    }
  }
  if {$pins eq ""} {
    puts "ERROR ir_estimate: $net_name has no pins"
    exit 1
  }
  set top_level [tcl::mathfunc::max {*}[lmap box $pins { [$box getTechLayer] getRoutingLevel }]]
  set handle [open $sources w]
  foreach box $pins {
    if {[[$box getTechLayer] getRoutingLevel] != $top_level} continue
    set width  [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    set size   [expr {min($width, $height)}]
    if {$width >= $height} {
      for {set x [expr {[$box xMin] / double($dbu) + $size / 2}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 1.0}]} {
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $size $volts]
      }
    } else {
      for {set y [expr {[$box yMin] / double($dbu) + $size / 2}]} {$y <= [$box yMax] / double($dbu)} {set y [expr {$y + 1.0}]} {
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $y $size $volts]
      }
    }
  }
  close $handle

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
  set worst [expr {max($worst, [worst_drop $net_name $volts])}]
}

if {$worst > $::env(IR_LIMIT)} {
  puts [format "FAIL ir_estimate: %.3f%% against %.1f%%" $worst $::env(IR_LIMIT)]
  exit 1
}
puts [format "PASS ir_estimate: %.3f%% against %.1f%%" $worst $::env(IR_LIMIT)]
