include = "signoff/ddn_top_150.limits.toml"
design = "designs/ddn_top_150.json"

# the DRC of a 3.2 x 2.9 mm die and the gate simulation of the whole top take longer than the default time-outs
patience = 3

# the views of the release 1.6 tile
[vars]
tile_views = "build/fast/tile"

[files]
synth = "build/fast/synth/ddn_top/synth.v"
def = "build/fast/top/6_final.def"
gds = "build/fast/top/ddn_top.gds"

# over 10,000 cells the extra rules are left out, as at a release; signoff/ddn_top_150_drc.toml runs them
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/ddn_top_150.sdc"]
vars = { DDN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ddn_top_150.sdc"]
vars = { DDN_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ddn_tile"
lef = "$tile_views/ddn_tile.lef"
gds = "$tile_views/ddn_tile.gds"
report = "build/signoff/ddn_tile_150/report.json"
lib = { slow = "$tile_views/ddn_tile_slow.lib", typical = "$tile_views/ddn_tile_typ.lib", fast = "$tile_views/ddn_tile_fast.lib" }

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

# the compute half of the status handshake takes hresetn through a reset synchronizer of its own on clk,
# which scan shift bypasses as it does the compute reset's
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift"]
reason = "test_mode routes hresetn around its synchronizer on clk to the status toggle and snapshot, as scan needs"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["status_reset.meta", "status_reset.held"]
modes = ["func"]
reason = "the fabric reset, released on hclk, reaches the clk registers of the status handshake only through a two-flop reset synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["config_sync.req", "config_sync.status_ack"]
reason = "fabric-side request and status acknowledge, each a register into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["config_sync.mbist_req"]
reason = "memory test request, a register on hclk into a two-flop synchronizer on clk; its answer returns in the status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["config_sync.ack", "config_sync.config_valid", "config_sync.status_toggle"]
reason = "compute-side acknowledge, copy request and status toggle, each a register into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["config_sync.transfer_copy"]
reason = "the transfer copy loads only while the request and the synchronized acknowledge are low and never while hresetn is asserted, so it is held while the compute side can sample it, and staging loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["config_sync.snapshot"]
reason = "the status snapshot is held until its toggle is answered and is reset only with the fabric side, never by rst_n, and the fabric loads it only on the synchronized toggle"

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

# length of the memory test, from the interface specification's test timing: 1,664 accesses, two edges
# ahead of them and four after the last for the read register, comparator, flag and collection
[[goal]]
figure = "bench_mbist_cycles"
max = 1670
