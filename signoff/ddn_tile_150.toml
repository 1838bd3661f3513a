include = "signoff/ddn_tile_150.limits.toml"
design = "designs/ddn_tile_150.json"

[files]
synth = "build/fast/synth/ddn_tile/synth.v"
def = "build/fast/tile/6_final.def"
gds = "build/fast/tile/ddn_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddn_tile_150.sdc"]
vars = { DDN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ddn_tile_150.sdc"]
vars = { DDN_MODE = "shift" }

# the top's SRAMs, which the bench around the tile needs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets of the tile in functional mode at 6.666 ns, derived in its constraints. The strip port
# leaves the top 3.3 ns for a register, 2.4 ns of repeated route and the clock difference, and the tile
# 3.366 ns. The exchange ports take the neighbour's clock to output (-0.18 to 1.5 ns from its mean
# arrival) and 0.05 ns of channel, with a clock-difference budget of 0.4 ns on hold and 0.1 ns on setup.
[[timing.port]]
name = ["rst_n", "step", "win_*", "ctl_*", "cfg_*", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["wb_*", "res_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["west_in*", "east_in*"]
modes = ["func"]
input_ns = [-0.28, 1.65]

[[timing.port]]
name = ["west_out*", "east_out*"]
modes = ["func"]
output_ns = [0.18, 5.166]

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
