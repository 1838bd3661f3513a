# the tiles are timed by their Liberty models
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ddn_top
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set corner $::env(CORNER)
set macros [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist" *]
set data_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[string match {A_DIN*} [get_property $pin lib_pin_name]]} {
    lappend data_inputs $pin
  }
}
if {[llength $data_inputs] == 0} {
  puts "hold $corner: FAIL, no SRAM data input found"
  exit 1
}

set worst ""
foreach path [find_timing_paths -path_delay min -to $data_inputs -sort_by_slack -group_path_count 1] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
if {$worst eq ""} {
  puts "hold $corner: FAIL, no timed path into [llength $data_inputs] SRAM data inputs"
  exit 1
}
puts [format "hold %s: %d data inputs of %d SRAMs, worst slack %.3f ns" $corner [llength $data_inputs] \
  [llength $macros] [get_property $worst slack]]
set start [get_full_name [get_property $worst startpoint]]
puts "hold $corner: from $start to [get_full_name [get_property $worst endpoint]]"
