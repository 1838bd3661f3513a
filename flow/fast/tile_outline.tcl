# Release 1.0's outline, which every speed grade keeps, so the core is fixed and the utilization of the
# synthesized cells (flops counted as their scan flops, as release 1.0 sized it) is reported against it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr { [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu) }]

set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_area [expr { [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu) }]

# a flop without reset gets a tie cell of its own at the floorplan
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match sg13g2_dfrbpq_* [$master getName]] } {
    set area [expr { $area + $scan_area }]
    set reset_net [[$inst findITerm RESET_B] getNet]
    if { $reset_net ne "NULL" } {
      foreach driver [$reset_net getITerms] {
        if { [[$driver getInst] getMaster] eq $tie_master } {
          set area [expr { $area + $tie_area }]
          break
        }
      }
    }
  } elseif { $master ne $tie_master } {
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}

set die_width $::env(TILE_DIE_WIDTH)
set die_height $::env(TILE_DIE_HEIGHT)
set margin_x $::env(TILE_MARGIN_X)
set margin_y $::env(TILE_MARGIN_Y)
set core_width [expr { $die_width - 2 * $margin_x }]
set core_height [expr { $die_height - 2 * $margin_y }]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "tile outline: die %.2f x %.2f um, core %.2f x %.2f um, synthesized cells %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $area [expr { 100.0 * $area / ($core_width * $core_height) }]]
