# Resizes the clock buffers of a change list on the routed top: each must still have the master that
# the list names, is legalised among the locked cells, and its nets alone are routed again.
source [file join [file dirname [info script]] .. eco common.tcl]

open_timed_design
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set changes 0
set file [open $::env(ECO_CHANGES)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3} {
    error "clock eco: unreadable line '$line'"
  }
  lassign $line name routed resized
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock eco: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $routed} {
    error "clock eco: $name is [[$inst getMaster] getName], not $routed"
  }
  set master [$db findMaster $resized]
  if {$master eq "NULL"} {
    error "clock eco: no master $resized"
  }
  $inst swapMaster $master
  mark_added $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      mark_changed [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  puts "clock eco: $name $routed to $resized at ($x, $y)"
  incr changes
}
close $file
if {$changes == 0} {
  error "clock eco: the change list is empty"
}

# as route_changed of the ECO stages, with clock nets rerouted too
take_fillers
detailed_placement
set rerouted 0
foreach net [$block getNets] {
  if {[is_changed $net] && [$net getSigType] in {SIGNAL CLOCK}} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "clock eco: $rerouted nets to route"
global_route -end_incremental
restore_fillers $::env(FILLER_REPORT) clock_eco_fill_
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
check_antennas
foreach inst [$block getInsts] {
  if {[is_added $inst]} {
    lassign [$inst getLocation] x y
    puts "clock eco: [$inst getName] [[$inst getMaster] getName] placed at ($x, $y)"
  }
}
write_db $::env(ODB_OUT)
