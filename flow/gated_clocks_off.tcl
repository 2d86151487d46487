# ============================================================================
# gated_clocks_off.tcl : early sinks off the tree, register files gated
# ============================================================================

# As early_clocks_off.tcl, with one difference: a register-file clock pin
# driven by a gate of its own stays on that gate, and the gate's clock pin
# leaves the clock net in its place. The early macro tree then drives the
# gates, and its lead is measured at the register-file pins behind them.

set macro_pins  {}
set macro_sinks {}
set port_pins   {}

# ----------------------------------------------------------------------------
# Register files and their gates
# ----------------------------------------------------------------------------

set macros 0
set gates  0
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "gated_clocks_off: [$inst getName]/$pin is not connected"
    }
    set gate NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
        set gate [$candidate getInst]
      }
    }
    lappend macro_pins $iterm
    if {$gate eq "NULL"} {
      $iterm disconnect
      lappend macro_sinks $iterm
      continue
    }
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
      error "gated_clocks_off: the clock pin of [$gate getName] is not connected"
    }
    $clock_pin disconnect
    lappend macro_sinks $clock_pin
    incr gates
  }
  incr macros
}

# ----------------------------------------------------------------------------
# Flops that capture an input port
# ----------------------------------------------------------------------------

# A port reaches such a flop's D through buffers and inverters alone. The
# clock, scan ports and the reset are left out.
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

puts "gated_clocks_off: $macros register files ($gates clock pins through a gate of their own)\
  and $flops input capture flops taken off the tree"
