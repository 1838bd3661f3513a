source [file join [file dirname [info script]] .. mbist release.tcl]

# The staging nets' buffer trees run down the column gap, and repair left some of their buffers beside
# the columns' inner edges, where every channel's read and write data turn along the column and the
# global route overflowed (near y = 1,300 um beside the west column). Those buffers move 80 um into
# the gap, off that crossing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_band [expr {round(60.0 * $dbu)}]
set gap_offset [expr {round(80.0 * $dbu)}]

# the two columns are the SRAMs of the two lowest x; the west one's east edge and the east one's
# west edge face the gap
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
  }
}
set column_x [lrange [lsort -integer [dict keys $columns]] 0 1]
set west [dict get $columns [lindex $column_x 0]]
set east [dict get $columns [lindex $column_x 1]]
set west_edge [lindex $west 0 0]
set east_edge [lindex $column_x 1]
set column_y0 [tcl::mathfunc::min {*}[lmap macro [concat $west $east] {lindex $macro 1}]]
set column_y1 [tcl::mathfunc::max {*}[lmap macro [concat $west $east] {lindex $macro 2}]]

set frontier {}
foreach inst [$block getInsts] {
  foreach {column name} $::env(MBIST_STAGES) {
    if {[string first "$name." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend frontier [[$inst findITerm Q] getNet]
    }
  }
}
set tree {}
set seen [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
          || [string match sg13g2_dlygate* $master]} {
        dict set seen [$inst getName] 1
        lappend tree $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}

set moved 0
foreach inst $tree {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $column_y0 || [$box yMax] > $column_y1} {
    continue
  }
  if {[$box xMin] >= $west_edge && [$box xMin] < $west_edge + $edge_band} {
    $inst setLocation [expr {$west_edge + $gap_offset}] [$box yMin]
    incr moved
  } elseif {[$box xMax] <= $east_edge && [$box xMax] > $east_edge - $edge_band} {
    $inst setLocation [expr {$east_edge - $gap_offset - [$box dx]}] [$box yMin]
    incr moved
  }
}
detailed_placement
check_placement -verbose
puts "staging: $moved of [llength $tree] buffers of the staging trees moved off the columns' inner edges"
