source [file join [file dirname [info script]] .. tile floorplan.tcl]

# The exchange registers hang on three clock gates, and the tree builder balances gated branches only
# coarsely. Placed 80 um below the region, the east gate clocked its registers 0.25 ns after the other
# two groups, so the gates join the region of their registers.
set gates {}
foreach name {u_gate_window.gate_cell u_gate_west.gate_cell u_gate_east.gate_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 891 "no exchange clock gate $name"
  }
  $group addInst $inst
  lappend gates $name
}
puts "exchange: clock gates [join $gates {, }] in the region"
