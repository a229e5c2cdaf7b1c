include = "signoff/moorhen_hist.limits.toml"
design = "design.json"

[files]
synth = "build/moorhen_hist/synth.v"
odb = "build/moorhen_hist/final.odb"
gds = "build/moorhen_hist/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hist_tile"
lef = "build/hist_tile/views/hist_tile.lef"
gds = "build/hist_tile/final.gds"
lib = { slow = "build/hist_tile/views/hist_tile_slow.lib", typical = "build/hist_tile/views/hist_tile_typ.lib", fast = "build/hist_tile/views/hist_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/moorhen_hist/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/moorhen_hist/shift.sdc"]
