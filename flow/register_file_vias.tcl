# ============================================================================
# register_file_vias.tcl : supply vias onto the register files' M4 pins
# ============================================================================

# Sourced by the lane's final stage, ahead of fillers and streaming.
#
# pdngen fills the whole crossing of a register file's M4 supply pin
# (0.096 um tall) and an M5 strap of the lane's macro grid with M4, and
# 0.096 um is an even multiple of M4's minimum width, which the kit's deck
# forbids (M4.W.3). In the lane's own layout the pin covers that metal; in
# the top's merged layout the register file is an empty cell, and the via's
# M4 stands alone. Each such via is drawn again as two bars along the pin's
# edges, 0.024 um tall, each with one row of cuts: two cuts of 0.216 x
# 0.024 um as before, and M5 over both. The new shapes lie inside the old
# via's M4 and the strap's M5, so no routed wire comes nearer to them; the
# vias are redrawn on the routed database so that placement and routing
# stay as they were built.

proc split_register_file_vias {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set min   [[$tech findLayer M4] getWidth]
  set bars_of {}
  foreach via [$block getVias] {
    set rule [$via getViaGenerateRule]
    if {$rule eq "NULL" || [$rule getName] ne "M5_M4widePWR0p864"} continue
    set m4 {}
    set m5 {}
    foreach box [$via getBoxes] {
      switch [[$box getTechLayer] getName] {
        M4 { set m4 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M5 { set m5 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
    lassign $m4 x0 y0 x1 y1
    lassign $m5 u0 - u1 -
    if {($y1 - $y0) % (2 * $min) != 0} continue
    set bars [odb::dbVia_create $block "[$via getName]_bars"]
    foreach {layer ya yb} [list M4 $y0 [expr {$y0 + $min}] M4 [expr {$y1 - $min}] $y1 \
                                V4 $y0 [expr {$y0 + $min}] V4 [expr {$y1 - $min}] $y1] {
      odb::dbBox_create $bars [$tech findLayer $layer] $x0 $ya $x1 $yb
    }
    odb::dbBox_create $bars [$tech findLayer M5] $u0 $y0 $u1 $y1
    dict set bars_of [$via getName] $bars
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![dict exists $bars_of [$via getName]]} continue
        lassign [$sbox getViaXY] x y
        odb::dbSBox_create $swire [dict get $bars_of [$via getName]] $x $y [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no supply via onto a register file's M4 pin was found to redraw"
  }
  puts "Register file supply vias redrawn as bars: [dict size $bars_of] definitions, $count placed"
}

split_register_file_vias
