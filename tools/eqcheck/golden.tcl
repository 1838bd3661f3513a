# Writes a synthesized netlist for eqcheck without the ports that the layout's netlist leaves out
# (the scan outputs), linked from Liberty alone.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if { [string match "${pattern}\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern } {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(VERILOG_FILE)
