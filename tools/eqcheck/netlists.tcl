# tclsh netlists.tcl TOP CLOCKS CONSTANTS THREADS WALL_SECONDS, in the job folder: a job that compares two netlists
# register by register, in/golden.v against in/net.v, with the libraries in/*.lib
lassign $argv top clocks constants threads wall

proc quoted { items } {
  return "\[[join [lmap item $items { format '%s' $item }] {, }]\]"
}

set pairs {}
foreach { port value } $constants {
  lappend pairs "$port: $value"
}

puts "input_paths: [quoted {in/golden.v in/net.v}]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted [lsort [glob in/*.lib]]]"
puts "mode: strict"
puts "registers: paired"
puts "clock: [quoted $clocks]"
if { [llength $clocks] > 1 } {
  puts "control_rule: off"
}
if { [llength $pairs] } {
  puts "constants: {[join $pairs {, }]}"
}
puts "threads: $threads"
puts "budget_wall_s: $wall"
puts "report_json: report.json"
puts "log_file: eqcheck.log"
