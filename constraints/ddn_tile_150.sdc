if {[info exists ::env(DDN_MODE)]} {
  set mode $::env(DDN_MODE)
} else {
  set mode flow
}

# clock
set clk_period 6.666
if {$mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# the flow leaves scan_en and test_mode free, so that scan paths get their hold repair in the same runs
if {$mode eq "func"} {
  # in functional operation the scan muxes pass functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # in scan shift every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # the feedthrough from scan_en to the gated scan outputs works only in shift, whose own mode times it at 40 ns
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set exchange_inputs [get_ports {west_in* east_in*}]
set exchange_outputs [get_ports {west_out* east_out*}]
set north_inputs [get_ports {rst_n step win_* ctl_* cfg_* scan_en test_mode scan_in*}]
set north_outputs [get_ports {wb_* res_* scan_out*}]

if {$mode eq "shift"} {
  # the top takes 10 ns at its pins and about 3.5 ns to reach a tile, which leaves the tile 25 ns of 40
  set_input_delay {*}$outside -max 15.0 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 15.0 [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
  # The strip port takes a top register (0.45 ns clock to output) and up to 2.4 ns of repeated route from
  # the farthest bank, with 5% derate and 0.3 ns of clock difference, rounded up to 3.3 ns. The tile keeps 3.366 ns.
  set_input_delay {*}$outside -max 3.3 $north_inputs
  set_input_delay {*}$outside -min 0.0 $north_inputs
  set_output_delay {*}$outside -max 3.3 $north_outputs
  set_output_delay {*}$outside -min 0.0 $north_outputs

  # Across the edge exchange the neighbour's register drives its pin 0.12 ns after its clock at the fast
  # corner and at most 1.5 ns after its mean arrival, and the 20 um channel adds 0.05 ns. The clock-difference
  # budget is 0.4 ns, since a port register may be clocked 0.3 ns ahead of the mean and neighbouring clock pins
  # may differ by 0.1 ns. The inputs so take -0.28 to 1.65 ns, which lets every instance repair its own hold
  # alike, and the outputs keep to the window that this assumes (-0.18 to 1.5 ns).
  set_input_delay {*}$outside -max 1.65 $exchange_inputs
  set_input_delay {*}$outside -min -0.28 $exchange_inputs
  set_output_delay {*}$outside -max 5.166 $exchange_outputs
  set_output_delay {*}$outside -min 0.18 $exchange_outputs
}
