# ============================================================================
# scan_swap.tcl : plain flops swapped for scan flops
# ============================================================================

# Each DFFHQNx<n> (or DFFLQNx<n>) becomes the SDFHx<n> (SDFLx<n>) of the same
# flavour under the same name, so that register names survive. Flops with an
# asynchronous set or clear have no scan twin and stay as they are. The top's
# input chain links stay plain; its output chain links become scan flops,
# whose SI pin ends the lane chain's share of top flops (scan_stitch.tcl).

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

set swapped    0
set links      0
set left_plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $scan_chain_links [$inst getName]] && [regexp {^DFF} $master]
      && ![string match *u_scan_pipe_out* [$inst getName]]} {
    incr links
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend left_plain "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $links lane chain links kept,\
  [llength $left_plain] sequential cells left plain"
foreach entry $left_plain {
  puts "scan_swap:   plain $entry"
}
