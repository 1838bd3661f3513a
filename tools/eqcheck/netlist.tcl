# Writes a netlist for eqcheck, without the ports that the reference leaves out (the scan outputs,
# which stitching will drive); their nets stay as inner wires. It reads a layout (ODB_FILE), or a
# synthesized netlist (SYNTH_NETLIST, with LIB_FILES and TOP) linked from Liberty alone.
if { [info exists ::env(SYNTH_NETLIST)] } {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(TOP)
} else {
  read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if { [string match "${pattern}\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern } {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(VERILOG_FILE)
