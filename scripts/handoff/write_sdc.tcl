# Every corner is loaded, so that the register that the port budgets refer to is the one nearest
# the mean clock arrival at all three corners, not at one.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
