if {[info exists ::env(DDN_MODE)]} {
  set mode $::env(DDN_MODE)
} else {
  set mode flow
}

# compute clock, at the 150 MHz grade
set clk_period 6.666
if {$mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock
set hclk_period 10.0
if {$mode eq "shift"} {
  set hclk_period 40.0
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock crossings
foreach {launch capture} {clk hclk hclk clk} {
  # clk and hclk are asynchronous. Every crossing ends in a synchronizer or carries data that a handshake
  # holds for at least two periods, so one compute period bounds it.
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks $launch] -to [get_clocks $capture]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# the flow leaves scan_en and test_mode free, so that scan paths get their hold repair in the same runs
if {$mode eq "func"} {
  # in functional operation the scan muxes pass functional data, clock gates follow their enables and rst_n goes through its synchronizer
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # in scan shift every flop takes its scan input, every clock gate is open and rst_n bypasses its synchronizer
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # the feedthrough from scan_en to the gated scan outputs works only in shift, whose own mode times it at 40 ns,
  # and so does its way through a tile to the flop beside the tile chain's port
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
  set_false_path -from [get_ports scan_en] -through [get_pins {strip*.tile/scan_out*}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# compute reset
# rst_n is asynchronous and enters the reset synchronizer, so one compute period bounds its wire. It is
# launched at clk's edge only so that its endpoints are clocked, in shift the tiles' reset pins too.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# asynchronous assertion has no hold relation
set_false_path -hold -from [get_ports rst_n]

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# the last chain holds the register block's flops on hclk, the others are on clk
set fabric_scan_in [get_ports {scan_in[31]}]
set fabric_scan_out [get_ports {scan_out[31]}]
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend compute_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend compute_scan_out {*}[get_ports "scan_out\[$chain\]"]
}

set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set bus_outputs [get_ports {hreadyout hrdata* hresp irq}]
set test_inputs [get_ports {scan_en test_mode}]

if {$mode eq "shift"} {
  set compute_inputs [concat $stream_inputs [get_ports m_axis_tready] $compute_scan_in $test_inputs]
  set compute_outputs [concat $stream_outputs [get_ports s_axis_tready] $compute_scan_out]
  set_input_delay {*}$compute -max 10.0 $compute_inputs
  set_input_delay {*}$compute -min 0.0 $compute_inputs
  set_output_delay {*}$compute -max 10.0 $compute_outputs
  set_output_delay {*}$compute -min 0.0 $compute_outputs
  set_input_delay {*}$fabric -max 10.0 [concat $bus_inputs $fabric_scan_in]
  set_input_delay {*}$fabric -min 0.0 [concat $bus_inputs $fabric_scan_in]
  set_output_delay {*}$fabric -max 10.0 [concat $bus_outputs $fabric_scan_out]
  set_output_delay {*}$fabric -min 0.0 [concat $bus_outputs $fabric_scan_out]
} else {
  # input stream
  set_input_delay {*}$compute -max 3.0 $stream_inputs
  set_input_delay {*}$compute -min 0.0 $stream_inputs
  set_output_delay {*}$compute -max 3.0 [get_ports s_axis_tready]
  set_output_delay {*}$compute -min 0.0 [get_ports s_axis_tready]

  # output stream
  set_input_delay {*}$compute -max 3.8 [get_ports m_axis_tready]
  set_input_delay {*}$compute -min 0.0 [get_ports m_axis_tready]
  set_output_delay {*}$compute -max 3.8 $stream_outputs
  set_output_delay {*}$compute -min 0.0 $stream_outputs

  # ahb-lite, with hresetn timed as recovery and removal since the system releases it on hclk
  set_input_delay {*}$fabric -max 5.0 $bus_inputs
  set_input_delay {*}$fabric -min 0.0 $bus_inputs
  set_output_delay {*}$fabric -max 5.0 $bus_outputs
  set_output_delay {*}$fabric -min 0.0 $bus_outputs

  # scan ports are quiet in functional operation and take the budget of their edge and clock
  set_input_delay {*}$compute -max 3.0 [concat $compute_scan_in $test_inputs]
  set_input_delay {*}$compute -min 0.0 [concat $compute_scan_in $test_inputs]
  set_output_delay {*}$compute -max 3.0 $compute_scan_out
  set_output_delay {*}$compute -min 0.0 $compute_scan_out
  set_input_delay {*}$fabric -max 5.0 $fabric_scan_in
  set_input_delay {*}$fabric -min 0.0 $fabric_scan_in
  set_output_delay {*}$fabric -max 5.0 $fabric_scan_out
  set_output_delay {*}$fabric -min 0.0 $fabric_scan_out
}

# memory test ports, on clk
set mbist_inputs [get_ports mbist_start]
set mbist_outputs [get_ports {mbist_done mbist_fail}]
if {$mode eq "shift"} {
  set_input_delay {*}$compute -max 10.0 $mbist_inputs
  set_input_delay {*}$compute -min 0.0 $mbist_inputs
  set_output_delay {*}$compute -max 10.0 $mbist_outputs
  set_output_delay {*}$compute -min 0.0 $mbist_outputs
} else {
  # The start input is synchronized by two flops, yet it is held to the scan ports' budget like a
  # synchronous input, so that its wire to the first stage stays short.
  set_input_delay {*}$compute -max 3.0 $mbist_inputs
  set_input_delay {*}$compute -min 0.0 $mbist_inputs
  set_output_delay {*}$compute -max 3.0 $mbist_outputs
  set_output_delay {*}$compute -min 0.0 $mbist_outputs
}

# SRAM test enables
# A_BIST_EN has no timing arc in the SRAM's Liberty, so nothing would time it. Its register changes it
# a cycle ahead of the first test access and a cycle after the last, so it must reach every macro
# within one compute period of its clock edge.
set_max_delay $clk_period -to [get_pins */A_BIST_EN]
