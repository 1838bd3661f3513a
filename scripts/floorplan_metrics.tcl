# Figures for comparing top floorplans on one database: cells by kind, routed wire length, the worst
# setup, the worst hold into the SRAMs, the longest route from a bank port register's output to a tile
# pin, and the worst read path and read data slew. The database's own parasitics are estimated from
# its global route, or read from SPEF where PARASITICS names a file.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/../flow/common/wire_rc.tcl
if {$::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PARASITICS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by kind
array set count {buffers 0 inverters 0 ties 0 diodes 0 fill 0 other 0}
array set area {buffers 0 inverters 0 ties 0 diodes 0 fill 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  switch -glob $name {
    sg13g2_buf_* - sg13g2_dlygate* { set kind buffers }
    sg13g2_inv_* { set kind inverters }
    sg13g2_tie* { set kind ties }
    sg13g2_antenna* { set kind diodes }
    sg13g2_fill* - sg13g2_decap* { set kind fill }
    default { set kind other }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight]}]
}
set total_count 0
set total_area 0
foreach kind {other buffers inverters ties diodes} {
  incr total_count $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
  puts [format "cells %-9s %7d, %10.0f um2" $kind $count($kind) [expr {$area($kind) / double($dbu * $dbu)}]]
}
puts [format "cells %-9s %7d, %10.0f um2 (fill %d cells apart)" total $total_count \
  [expr {$total_area / double($dbu * $dbu)}] $count(fill)]

# routed wire length of the signal nets, where the database is routed
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wire [expr {$wire + [[$net getWire] getLength]}]
  }
}
if {$wire > 0} {
  puts [format "wire length %.0f um" [expr {$wire / double($dbu)}]]
}

puts [format "setup worst %.3f ns" [sta::worst_slack -max]]

# hold into the SRAMs
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"] \
  -filter "direction == input"]
set paths [find_timing_paths -path_delay min -to $sram_pins -sort_by_slack -group_path_count 1]
foreach path $paths {
  puts [format "hold into SRAM worst %.3f ns at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# from a bank port register to a tile pin: clock to output and route
proc launch_to_arrival {path} {
  set first [lindex [get_property $path points] 0]
  return [expr {[get_property $path arrival] - [get_property $first arrival]}]
}
proc first_pin {path} {
  return [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
}
set tile_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ddn_tile"] -filter "direction == input"]
set longest 0
set longest_path ""
foreach path [find_timing_paths -path_delay max -from [get_cells -hierarchical *.bank.win_*] -to $tile_inputs \
    -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  set delay [launch_to_arrival $path]
  if {$delay > $longest} {
    set longest $delay
    set longest_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}
puts [format "bank to tile longest %.3f ns from the register output, %s" $longest $longest_path]

# read paths, from an SRAM to its read register
set read_registers [get_cells -hierarchical *.sram.dout*]
set read_inputs [get_pins -of_objects $read_registers -filter "name == D"]
set paths [find_timing_paths -path_delay max -to $read_inputs -sort_by_slack -group_path_count 1]
foreach path $paths {
  puts [format "read path worst %.3f ns at %s, %.3f ns from %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [launch_to_arrival $path] [first_pin $path]]
}
set worst_slew 0
set worst_pin ""
foreach pin $read_inputs {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "read data slew worst %.3f ns at %s" $worst_slew $worst_pin]

# The banks split between two columns: bank 1 between the west and east columns, bank 3 between the
# east column and the one under the notch. Each part's read registers to the bank's port registers,
# and the bank's write command registers into each part's SRAMs.
set parts {
  bank_1_west {strip\[1\]\.bank\.(cand_slot\[.\]|depth_slot\[[01]\])\.sram}
  bank_1_east {strip\[1\]\.bank\.depth_slot\[[234]\]\.sram}
  bank_3_east {strip\[3\]\.bank\.cand_slot\[[012]\]\.sram}
  bank_3_notch {strip\[3\]\.bank\.(cand_slot\[3\]|depth_slot\[.\])\.sram}
}
foreach {part pattern} $parts {
  set registers [get_cells -hierarchical -regexp "${pattern}\\.dout.*"]
  set inputs [get_pins -of_objects [get_cells -hierarchical -regexp "${pattern}\\.macro"] -filter "direction == input"]
  set read [lindex [find_timing_paths -path_delay max -from $registers -sort_by_slack -group_path_count 1] 0]
  set write [lindex [find_timing_paths -path_delay max -to $inputs -sort_by_slack -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -path_delay min -to $inputs -sort_by_slack -group_path_count 1] 0]
  puts [format "split %-12s read registers to port %.3f ns, into SRAMs setup %.3f ns, hold %.3f ns" $part \
    [get_property $read slack] [get_property $write slack] [get_property $hold slack]]
}
