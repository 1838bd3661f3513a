include = "signoff/ddn_tile_spare.limits.toml"
design = "designs/ddn_tile.json"

[files]
synth = "build/synth/ddn_tile/synth.v"
def = "build/spare/tile/6_final.def"
gds = "build/spare/tile/ddn_tile.gds"

# Release 1.3 adds spare clusters to the routed tile of release 1.1: no start cell moves, the clock
# tree keeps its cells and sinks, and ports, pins, the outline and the Metal5 grid stay as they are.
[frozen]
start = "build/tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Metal5"]
reason = "release 1.3 adds spare cells to the signed-off 1.1 tile and routes only their tie nets"
# The spare flops count as added registers, but their clock pins are tied low and they join no clock
# net, so no tree cell or sink of the tree changes.
except = ["spare_*_sdfrbpq_1_*"]

[[mode]]
name = "func"
sdc = ["constraints/ddn_tile.sdc"]
vars = { DDN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ddn_tile.sdc"]
vars = { DDN_MODE = "shift" }

# the top's SRAMs, which the bench around the tile needs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets of the tile in functional mode, derived in its constraints. The strip port leaves the top 4.5 ns
# for a register, 3.1 ns of repeated route and the clock difference, and the tile 3.0 ns. The exchange ports
# take the neighbour's clock to output (-0.18 to 1.5 ns from its mean arrival) and 0.05 ns of channel, with a
# clock-difference budget of 0.4 ns on hold and 0.1 ns on setup.
[[timing.port]]
name = ["rst_n", "step", "win_*", "ctl_*", "cfg_*", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["wb_*", "res_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["west_in*", "east_in*"]
modes = ["func"]
input_ns = [-0.28, 1.65]

[[timing.port]]
name = ["west_out*", "east_out*"]
modes = ["func"]
output_ns = [0.18, 6.0]

# in shift the top's 10 ns at its pins and about 3.5 ns of route leave the tile 25 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[allow]]
what = "constant_output"
names = ["wb_count[7]"]
reason = "level counts reach at most 124 with four 5-bit candidate counts, so bit 7 of the 8-bit count is always low"

# scan, stitched into the placed design
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design, and functional mode holds scan_en and test_mode at 0"

# Bounds of the spare clusters, derived in the specification from the first run (runs/17): 30
# clusters of 21 counted cells (18 spares and 5 tie cells, the two diodes of each not counted as cells)
# and 5 tie nets, and no other net rerouted; no start cell removed or moved.
[[goal]]
figure = "cells_added"
max = 630

[[goal]]
figure = "nets_rerouted"
max = 150

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
