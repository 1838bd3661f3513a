foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# the checks that sign-off times besides setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

check_setup -verbose > $::env(CHECK_FILE)
puts [format "readback: setup %.6f ns, hold %.6f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
