# Release 1.5 top with the crossing mends: release 1.5's layout settings with the 1.6 top's two changes
# against the overflow beside the SRAM columns' inner edges, which the mended netlist meets there too
include flow/mbist/config.mk

# Spare clusters keep 10 um off every SRAM's pin edge.
export POST_DETAIL_PLACE_TCL = flow/fast/top_detail_place.tcl
export FAST_SPARE_PIN_BAND = 10

# the staging trees' buffers off the columns' inner edges, before global routing
export PRE_GLOBAL_ROUTE_TCL = flow/fast/top_pre_grt.tcl
