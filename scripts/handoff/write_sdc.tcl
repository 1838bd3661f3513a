# One corner a session, so that the register that the port budgets refer to is the one nearest that
# corner's mean clock arrival.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
