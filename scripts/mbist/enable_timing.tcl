# Timing of one pin of every SRAM at one corner, from the final database and its parasitics. Each
# line of the report gives the instance, the pin and the worst late path into it, or "unconstrained"
# where no path check ends there.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set corner $::env(CORNER)
set pin_name $::env(SRAM_PIN)
set report [open $::env(ENABLE_REPORT) w]
set memories [get_cells -filter "ref_name == $::env(SRAM_CELL)" *]
puts $report "memories $corner [llength $memories]"

foreach memory [lsort -dictionary [lmap cell $memories {get_full_name $cell}]] {
  set pin [get_pins "$memory/$pin_name"]
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report [join [list enable $corner $memory $pin_name unconstrained] "\t"]
    continue
  }
  set slack [get_property $path slack]
  if {$slack eq "" || $slack > 1e9} {
    puts $report [join [list enable $corner $memory $pin_name unconstrained] "\t"]
    continue
  }
  puts $report [join [list enable $corner $memory $pin_name [get_full_name [get_property $path startpoint]] \
    [format %.4f [get_property $path arrival]] [format %.4f [get_property $path required]] \
    [format %.4f $slack]] "\t"]
}
close $report
puts "enable timing $corner: [llength $memories] memories written to $::env(ENABLE_REPORT)"
