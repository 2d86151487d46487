# ============================================================================
# lanes_top.tcl : eight lanes beside the spine, TSV field keep-out
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plc_lane"} {
    lappend lanes [$inst getName]
  }
}
if {[llength $lanes] != 8} {
  error "lanes_top: expected 8 lane instances, found [llength $lanes]"
}

# West lanes are mirrored about Y, so every lane's pins face the spine
foreach place $lane_places {
  lassign $place name x y orientation
  if {[lsearch -exact $lanes $name] < 0} {
    error "lanes_top: no lane instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "lanes_top: $name at $x $y $orientation"
}

# ----------------------------------------------------------------------------
# TSV field: no cells within its halo, no metal of any layer over it
# ----------------------------------------------------------------------------

create_blockage -region $tsv_keepout

# The obstructions reach 1 um past the field on each side, because pdngen
# stops a strap at an obstruction but lets its end and via enclosures
# overhang it by up to 0.1 um
set guard 1.0
lassign $tsv_field x_min y_min x_max y_max
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer \
    [expr {round(($x_min - $guard) * $dbu)}] [expr {round(($y_min - $guard) * $dbu)}] \
    [expr {round(($x_max + $guard) * $dbu)}] [expr {round(($y_max + $guard) * $dbu)}]
}

# Rows under the keep-out are cut, so that no tap or endcap lands there
lassign $tsv_keepout keep_x_min keep_y_min keep_x_max keep_y_max
set keep_x_min [expr {round($keep_x_min * $dbu)}]
set keep_x_max [expr {round($keep_x_max * $dbu)}]
set keep_y_min [expr {round($keep_y_min * $dbu)}]
set keep_y_max [expr {round($keep_y_max * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y_min || [$box yMin] >= $keep_y_max} continue
  if {[$box xMax] <= $keep_x_min || [$box xMin] >= $keep_x_max} continue
  set site    [$row getSite]
  set step    [$row getSpacing]
  set orient  [$row getOrient]
  set name    [$row getName]
  set x_first [$box xMin]
  set y       [$box yMin]
  set sites_west [expr {($keep_x_min - $x_first) / $step}]
  set x_east     [expr {$x_first + (($keep_x_max - $x_first + $step - 1) / $step) * $step}]
  set sites_east [expr {([$box xMax] - $x_east) / $step}]
  odb::dbRow_destroy $row
  if {$sites_west > 0} {
    odb::dbRow_create $block ${name}_west $site $x_first $y $orient HORIZONTAL $sites_west $step
  }
  if {$sites_east > 0} {
    odb::dbRow_create $block ${name}_east $site $x_east $y $orient HORIZONTAL $sites_east $step
  }
  incr cut
}
puts "lanes_top: $cut rows cut at the TSV keep-out"
