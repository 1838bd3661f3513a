# Spare clusters keep off the SRAMs' pin edges, where the pins' wires leave on Metal2 and the 1.5 top
# overflowed beside a cluster. Once release 1.5's clusters stand, every cluster with a cell in a band
# in front of an SRAM's pin edge is built again at its site in the free runs outside the bands, so
# that it moves as a whole. Blockages over the bands while the clusters are placed would also push the
# read registers off the pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(FAST_SPARE_PIN_BAND) * $dbu)}]

set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  if {$mean < ([$box yMin] + [$box yMax]) / 2} {
    lappend bands [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
  } else {
    lappend bands [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
  }
}

source [file join [file dirname [info script]] .. mbist detail_place.tcl]

# The read sides' fences stand at the notch SRAMs' pin edges and hold their read registers, and
# cells in them are left where they stand.
proc in_band {inst} {
  set box [$inst getBBox]
  if {[fence_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ne {}} {
    return 0
  }
  foreach area $::pin_bands {
    lassign $area bx0 by0 bx1 by1
    if {[$box xMax] > $bx0 && [$box xMin] < $bx1 && [$box yMax] > $by0 && [$box yMin] < $by1} {
      return 1
    }
  }
  return 0
}
set ::pin_bands $bands

set rebuilt {}
dict for {cluster record} $::mbist_clusters {
  foreach inst [lindex $record 1] {
    if {[in_band $inst]} {
      lappend rebuilt $cluster
      break
    }
  }
}
foreach cluster $rebuilt {
  set cells [lindex [dict get $::mbist_clusters $cluster] 1]
  set nets {}
  foreach inst $cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match ${cluster}_* [$net getName]] && $net ni $nets} {
        $net setDoNotTouch 0
        lappend nets $net
      }
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  dict unset ::mbist_clusters $cluster
}

# free runs outside the bands, by the cluster placer's own search, with the bands widened to whole sites
set row_box [[lindex [$block getRows] 0] getBBox]
set origin [$row_box xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set blockages {}
foreach area $bands {
  lassign $area x0 y0 x1 y1
  set x0 [expr {$origin + (($x0 - $origin) / $site_width) * $site_width}]
  set x1 [expr {$origin + (($x1 - $origin + $site_width - 1) / $site_width) * $site_width}]
  lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}
find_runs
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# runs that begin or end at another blockage's edge are cut to whole sites
dict for {y runs} $::mbist_runs {
  set aligned {}
  foreach run $runs {
    lassign $run x0 x1 group
    set x0 [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
    set x1 [expr {$origin + (($x1 - $origin) / $site_width) * $site_width}]
    if {$x1 - $x0 >= $site_width} {
      lappend aligned [list $x0 $x1 $group]
    }
  }
  dict set ::mbist_runs $y $aligned
}

foreach cluster $rebuilt {
  regexp {^spare_(-?\d+)_(-?\d+)$} $cluster -> site_x site_y
  add_cluster $site_x $site_y
  foreach inst [lindex [dict get $::mbist_clusters $cluster] 1] {
    $inst setPlacementStatus FIRM
  }
}

# A cluster built again stands up to about 30 um from where it stood, so a cluster is added beside
# each cell that is then beyond the reach, as the cluster placer does. Repair later puts buffers at the
# ports, on the core's edge, so every signal port counts as a cell at the core's edge beside it.
set core [$block getCoreArea]
set port_probes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend port_probes [list $x $y]
  }
}
set added 0
while {$added < 50} {
  set ::mbist_bins [dict create]
  dict for {cluster record} $::mbist_clusters {
    lassign [cluster_centre [lindex $record 1]] cx cy
    dict lappend ::mbist_bins [list [expr {$cx / $reach}] [expr {$cy / $reach}]] [list $cx $cy]
  }
  set far {}
  set places $port_probes
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![is_spare $inst]} {
      set box [$inst getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach place $places {
    lassign $place x y
    set distance [nearest_cluster $x $y $reach]
    if {$distance ne {} && $distance <= $reach} {
      continue
    }
    # a cluster built beside this cell found no room near it, and the cell is left to the margin
    # between the reach and the limit, as the cluster placer leaves it
    if {![dict exists $::mbist_clusters [cluster_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]} {
      lappend far [list $x $y]
    }
  }
  if {[llength $far] == 0} {
    break
  }
  lassign [lindex [lsort -integer -index 1 [lsort -integer -index 0 $far]] 0] x y
  set name [cluster_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  add_cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  foreach inst [lindex [dict get $::mbist_clusters $name] 1] {
    $inst setPlacementStatus FIRM
  }
  incr added
}
if {$added >= 50} {
  utl::error FLW 887 "spares: cells still beyond the reach after 50 added clusters"
}
global_connect
check_placement -verbose

set inside 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [in_band $inst]} {
    incr inside
  }
}
if {$inside > 0} {
  utl::error FLW 885 "spares: $inside spare cells in front of an SRAM's pin edge"
}
puts [format "spares: %d clusters built again off the %.1f um bands in front of %d SRAM pin edges, %d added" \
  [llength $rebuilt] $::env(FAST_SPARE_PIN_BAND) [llength $bands] $added]
