include = "signoff/moorhen_hist.limits.toml"
design = "design.json"

# Build folder, which a trial run can point elsewhere
[vars]
build = "build"

[files]
synth = "$build/moorhen_hist/synth.v"
odb = "$build/moorhen_hist/final.odb"
gds = "$build/moorhen_hist/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hist_tile"
lef = "$build/hist_tile/views/hist_tile.lef"
gds = "$build/hist_tile/final.gds"
lib = { slow = "$build/hist_tile/views/hist_tile_slow.lib", typical = "$build/hist_tile/views/hist_tile_typ.lib", fast = "$build/hist_tile/views/hist_tile_fast.lib" }
report = "$build/signoff/hist_tile/report.json"

[[mode]]
name = "func"
sdc = ["flow/moorhen_hist/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/moorhen_hist/shift.sdc"]

# The longest bound is the shift mode's on the reset ports, one shift
# period, since the tester holds both resets steady while it shifts. Every
# functional bound is one pixel period.
[timing]
max_delay_ns = 40.0

# Reset ports in functional mode
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "mcu_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released on its own clock by the two-flop chain u_port_sync of its reset_sync"

# Reset ports in shift mode
[[crossing]]
scheme = "other"
from = ["pix_rst_n", "mcu_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronisers, so each reset port reaches every flip-flop of its domain directly, and the tester holds both resets steady while it shifts"

# Read request and response levels
[[crossing]]
scheme = "synchroniser"
from = ["u_read_channel.request"]
reason = "request level of the four-phase read handshake, taken by u_read_router.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_router.response"]
reason = "acknowledge level of the four-phase read handshake, taken by u_read_channel.u_ack_sync"

# Held request address and response
[[crossing]]
scheme = "qualified"
from = ["u_read_channel.request_addr"]
reason = "held from acceptance until the request ends; u_read_router loads it only after u_request_sync shows the request level"

[[crossing]]
scheme = "qualified"
from = ["u_read_router.response_data", "u_read_router.response_error"]
reason = "held from before the acknowledge level rises until the request ends; the read channel captures them only after u_ack_sync shows that level"

# Interrupt event handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_status.irq_request"]
reason = "swap event level of a four-phase handshake, taken by u_read_channel.u_irq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_channel.irq_ack"]
reason = "acknowledge level of the swap event handshake, taken by u_status.u_irq_ack_sync"

# Pixel side ready level
[[crossing]]
scheme = "synchroniser"
from = ["u_status.pixel_ready"]
reason = "level that the clear after a pixel reset has finished, taken by u_read_channel.u_ready_sync"

# Reset state of each domain in the other
[[crossing]]
scheme = "synchroniser"
from = ["u_pix_reset_sync.u_port_sync.q", "u_mcu_reset_sync.u_port_sync.q"]
reason = "released reset of each domain (the last stage of u_port_sync, named after the q output of sync_2ff), taken by u_other_sync of the other domain's reset_sync so that either reset clears both halves of every handshake"

# Scan flip-flops and chains are added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and are stitched after placement, so the functional netlist is compared with scan_en at 0"

# Root clock gate checks, with a probe bound into every gate cell. They run
# as a bench of their own because the probe triples a run's time.
[[extra_bench]]
top = "moorhen_hist_tb"
files = ["tb/moorhen_hist_tb.sv", "tests/root_gate_probe.sv"]
plusargs = ["+test=idle +seed=2 +root_gates", "+test=packets +seed=5 +root_gates",
            "+test=resets_both +seed=9 +root_gates"]
