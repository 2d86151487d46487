# ============================================================================
# early_clocks_off.tcl : early clock sinks taken off the tree
# ============================================================================

# Two kinds of sink are clocked ahead of the lane's other flops. The
# register files' rclk and wclk come about 60 ps early, which gives their
# inputs the 50 ps of hold that they need. The flops that capture the
# lane's input ports come 25 ps early, which saves a delay cell a bit on
# their 120 ps hold budget and keeps them inside sign-off's 34.5 ps (5% of
# the period) of port register skew. Their clock pins leave the clock net
# until the register tree stands, and early_tree.tcl gives each kind a tree
# of its own off its root.

set macro_pins {}
set port_pins  {}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

set macros 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "early_clocks_off: [$inst getName]/$pin is not connected"
    }
    $iterm disconnect
    lappend macro_pins $iterm
  }
  incr macros
}

# ----------------------------------------------------------------------------
# Flops that capture an input port
# ----------------------------------------------------------------------------

# A port reaches such a flop's D through buffers and inverters alone. The
# clock, scan ports and the reset, which fans out through logic to most
# flops, are left out.
set skipped_ports {clk rst_n scan_en}
set capture_flops {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set port [$bterm getName]
  if {[lsearch -exact $skipped_ports $port] >= 0 || [string match scan_in* $port]} continue
  set front [list [$bterm getNet]]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "D"} {
          dict set capture_flops [$inst getName] $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
    }
    set front $next
  }
}

# Flops behind a clock gate stay on their gated branch
set root_net [[$block findBTerm clk] getNet]
set flops 0
dict for {name inst} $capture_flops {
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne $root_net} continue
  $iterm disconnect
  lappend port_pins $iterm
  incr flops
}

puts "early_clocks_off: $macros register files and $flops input capture flops taken off the tree"
