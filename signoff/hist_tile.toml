include = "signoff/hist_tile.limits.toml"
design = "designs/hist_tile.json"

# Build folder, which a trial run can point elsewhere
[vars]
build = "build"

[files]
synth = "$build/hist_tile/synth.v"
odb = "$build/hist_tile/final.odb"
gds = "$build/hist_tile/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/hist_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hist_tile/shift.sdc"]

# Inputs from the top's broadcast copy and reset synchroniser
[[timing.port]]
name = ["pix_rst_n", "stream_*", "cfg_*", "read_valid", "read_addr"]
modes = ["func"]
input_ns = [0.0, 3.2]

# Outputs to the top's read router, status and clock control
[[timing.port]]
name = ["read_data_valid", "read_data", "status_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

# Scan pins in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every pin in scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drive and load of every pin
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan flip-flops and chains are added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and are stitched after placement, so the functional netlist is compared with scan_en at 0"

# Inputs without a load
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no reset bypass and its clock gates take scan_en, so scan_mode only keeps the tile's scan pins the same as the top's"

[[allow]]
what = "unread_input"
names = ["cfg_data[30]"]
reason = "bit 30 is reserved in every configuration word, so no register takes it"

# Root and local clock gate checks through the top's bench, with probes bound
# into every gate cell. They run as a bench of their own because the probes
# slow a run down.
[[extra_bench]]
top = "moorhen_hist_tb"
files = ["rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/pixel_input.sv", "rtl/packet_decoder.sv",
         "rtl/stream_broadcast.sv", "rtl/tile_clock_control.sv", "rtl/read_channel.sv",
         "rtl/read_router.sv", "rtl/status.sv", "rtl/moorhen_hist.sv", "tb/moorhen_hist_tb.sv",
         "tests/root_gate_probe.sv", "tests/tile_gate_probe.sv"]
plusargs = ["+test=idle +seed=2 +root_gates +tile_gates", "+test=packets +seed=5 +root_gates +tile_gates",
            "+test=resets_both +seed=9 +root_gates +tile_gates"]
