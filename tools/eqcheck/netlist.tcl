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
# Unused spare cells (REMOVE_UNUSED, a name pattern), whose outputs are on no net, take no part in the
# function and are left out, so that their registers need no partner.
if { [info exists ::env(REMOVE_UNUSED)] } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match $::env(REMOVE_UNUSED) [$inst getName]] } {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "netlist: $removed unused cells left out"
}
# spare flops that took a register of the patch carry its name, as the reference does (RENAME_FILE,
# lines of 'instance name')
if { [info exists ::env(RENAME_FILE)] } {
  set file [open $::env(RENAME_FILE)]
  foreach line [split [read $file] \n] {
    if { [llength $line] == 2 } {
      set inst [$block findInst [lindex $line 0]]
      if { $inst eq "NULL" || ![$inst rename [lindex $line 1]] } {
        error "netlist: cannot give [lindex $line 0] the name [lindex $line 1]"
      }
    }
  }
  close $file
}
write_verilog $::env(VERILOG_FILE)
