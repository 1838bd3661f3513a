# Release 1.6 tile: release 1.0's tile settings on its outline, with release 1.3's spare clusters
# placed with the legal placement, before the clock tree
include flow/tile/config.mk

export PRE_FLOORPLAN_TCL = flow/fast/tile_outline.tcl
export TILE_DIE_WIDTH = 716.64
export TILE_DIE_HEIGHT = 676.62

# release 1.0's floorplan hook, with the exchange registers' clock gates in their region
export POST_FLOORPLAN_TCL = flow/fast/tile_floorplan.tcl

# The clusters are laid out to a reach of 85 um, 15 um short of the limit, for the tree's and the
# repairs' cells that come later.
export POST_DETAIL_PLACE_TCL = flow/fast/tile_spares.tcl
export MBIST_SPARE_REACH = 85
export MBIST_SPARE_SPREAD = 10
