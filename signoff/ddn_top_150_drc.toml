# The 1.6 top's layout against the kit's main and extra rules. The whole sign-off of the top leaves the
# extra rules out, as a release over 10,000 cells does; this configuration runs its drc with them.
include = "signoff/ddn_top_150.limits.toml"
design = "designs/ddn_top_150.json"
name = "ddn_top_150_drc"
patience = 3

[vars]
tile_views = "build/fast/tile"

[files]
synth = "build/fast/synth/ddn_top/synth.v"
def = "build/fast/top/6_final.def"
gds = "build/fast/top/ddn_top.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/ddn_top_150.sdc"]
vars = { DDN_MODE = "func" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ddn_tile"
lef = "$tile_views/ddn_tile.lef"
gds = "$tile_views/ddn_tile.gds"
lib = { slow = "$tile_views/ddn_tile_slow.lib", typical = "$tile_views/ddn_tile_typ.lib", fast = "$tile_views/ddn_tile_fast.lib" }
