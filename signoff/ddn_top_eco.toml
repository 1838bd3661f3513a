include = "signoff/ddn_top_eco.limits.toml"
design = "designs/ddn_top_eco.json"

# the DRC of a 3.2 x 2.9 mm die and the gate simulation of the whole top take longer than the default time-outs
patience = 3

# the tile's views, as its flow writes them
[vars]
tile_views = "build/tile"

[files]
synth = "build/eco/min_range/synth/synth.v"
def = "build/eco/min_range/6_final.def"
gds = "build/eco/min_range/ddn_top.gds"

# Release 1.2 is an ECO on the routed top of release 1.1: its cells stay where they are, its clock
# tree keeps its cells and sinks, and ports, pins and the outline do not move.
[frozen]
start = "build/top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "release 1.2 is an ECO on the signed-off 1.1 top; the names below are those of the ECO's patch report"
except = [
  # the read multiplexer of hrdata[10:0] in release 1.1, replaced by the patch's, which reads MIN_RANGE too
  "_13391_", "_13394_", "_13400_", "_13401_", "_13402_", "_13408_", "_13409_", "_13414_",
  "_13420_", "_13421_", "_13422_", "_13426_", "_13427_", "_13429_", "_13432_", "_13436_",
  "_13437_", "_13440_", "_13441_", "_13442_", "_13445_", "_13448_", "_13449_", "_13450_",
  "_13451_", "_13452_", "_13454_", "_13455_", "_13456_", "_13457_", "_13458_", "_13459_",
  "_13460_", "_13461_", "_13462_", "_13463_", "_13464_", "_13465_", "_13466_", "_13467_",
  "_13468_", "_13469_", "_13470_", "_13471_", "_13473_", "_13474_", "_13477_", "_13478_",
  "_13479_", "_13480_", "_13482_", "_13483_", "_13484_", "_13485_", "_13486_", "_13487_",
  "_13488_", "_13489_", "_13490_", "_13491_", "_13529_", "_13530_", "_13531_", "_13532_",
  "_13533_", "_13534_", "_13535_", "_13536_", "rebuffer9", "rebuffer4139", "rebuffer4141",
  # the data inputs of the valid bit of the four output FIFO entries, replaced by the gated ones
  "_22591_", "_22592_", "_22635_", "_22636_", "_22678_", "_22679_", "_22721_", "_22722_",
  # the new registers (MIN_RANGE, its transfer copy, staging and shadow), sinks the clock tree gains
  "regs.min_range*", "config_sync.transfer_copy[107]*", "config_sync.transfer_copy[108]*", "config_sync.transfer_copy[109]*",
  "config_sync.transfer_copy[110]*", "config_sync.transfer_copy[111]*", "config_sync.transfer_copy[112]*", "config_sync.transfer_copy[113]*",
  "config_sync.transfer_copy[114]*", "config_sync.transfer_copy[115]*", "config_sync.transfer_copy[116]*", "config_sync.transfer_copy[117]*",
  "config_sync.staging[107]*", "config_sync.staging[108]*", "config_sync.staging[109]*", "config_sync.staging[110]*",
  "config_sync.staging[111]*", "config_sync.staging[112]*", "config_sync.staging[113]*", "config_sync.staging[114]*",
  "config_sync.staging[115]*", "config_sync.staging[116]*", "config_sync.staging[117]*", "config_sync.shadow[107]*",
  "config_sync.shadow[108]*", "config_sync.shadow[109]*", "config_sync.shadow[110]*", "config_sync.shadow[111]*",
  "config_sync.shadow[112]*", "config_sync.shadow[113]*", "config_sync.shadow[114]*", "config_sync.shadow[115]*",
  "config_sync.shadow[116]*", "config_sync.shadow[117]*",
  # leaf buffers added for them on a parent net with a load to spare
  "eco_*_clk_driver",
]

# over 10,000 cells the extra rules are left out, as at a release
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/ddn_top.sdc"]
vars = { DDN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ddn_top.sdc"]
vars = { DDN_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ddn_tile"
lef = "$tile_views/ddn_tile.lef"
gds = "$tile_views/ddn_tile.gds"
lib = { slow = "$tile_views/ddn_tile_slow.lib", typical = "$tile_views/ddn_tile_typ.lib", fast = "$tile_views/ddn_tile_fast.lib" }

# scan ports, quiet in functional mode, are held at least to the input stream's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan shift bypasses the reset synchronizer, so shift mode takes rst_n as a plain asynchronous input
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode routes rst_n around its synchronizer to every compute register, as scan needs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["config_sync.req", "config_sync.status_ack"]
reason = "fabric-side request and status acknowledge, each a register into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["config_sync.ack", "config_sync.config_valid", "config_sync.status_toggle"]
reason = "compute-side acknowledge, copy request and status toggle, each a register into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["config_sync.transfer_copy"]
reason = "the transfer copy is held while the request is open, and staging loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["config_sync.snapshot"]
reason = "the status snapshot is held until its toggle is answered, and the fabric loads it only on the synchronized toggle"

# the register block answers with zero wait states and never signals an error
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "zero wait states and an OKAY response on every transfer, as the register map states"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a zero-wait-state slave tells only idle and busy transfers (htrans[1] low) from real ones, so SEQ and NONSEQ act alike"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[79]", "s_axis_tdata[78]", "s_axis_tdata[64]"]
reason = "the top two bits of the previous depth are ignored, and its bit 0 never reaches the temporal tap, which is (depth + 2) >> 2"

# scan, stitched into the placed design
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design, and functional mode holds scan_en and test_mode at 0"

# branches that no input reaches
[[coverage.exclude]]
module = "ddn_level0"
text = ["count_sum > 9'd255"]
reason = "four 5-bit counts sum to 124 at most, so the saturation to 255 that the function states is never taken"

[[coverage.exclude]]
module = "ddn_feeder"
text = ["if (drain_rows != 3'(DRAIN_ROWS)) begin"]
reason = "a void row starts only while fewer than DRAIN_ROWS void rows have been issued, and the count moves only at the end of a void row, so no void row ends with the count already at DRAIN_ROWS"

# Bounds of the ECO, from its first run (runs/15) and derived in the specification, ECO of release 1.2:
# the patch's 287 cells of synthesis, six clock or reset leaf buffers and two tie cells at most, and 50
# cells of repair; no start cell moved; 1,400 nets rerouted (the first run's 1,382).
[[goal]]
figure = "cells_added"
max = 345

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400
