# Release 1.6 top: release 1.5's layout settings on the 1.6 tile's views, at 6.666 ns
include flow/mbist/config.mk

# Release 1.5's stitch, then one flop on clk at the end of each of the 24 chains that leave a tile,
# beside its scan output port
export POST_GLOBAL_PLACE_TCL = flow/fast/top_global_place.tcl
export TOP_SCAN_PORT_REPORT = $(RESULTS_DIR)/scan_port_flops.txt

# Spare clusters keep 10 um off every SRAM's pin edge.
export POST_DETAIL_PLACE_TCL = flow/fast/top_detail_place.tcl
export FAST_SPARE_PIN_BAND = 10

# the staging trees' buffers off the columns' inner edges, before global routing
export PRE_GLOBAL_ROUTE_TCL = flow/fast/top_pre_grt.tcl
