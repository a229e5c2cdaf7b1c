# Moorhen-HIST

Moorhen-HIST is the display statistics engine of a 1440p timing controller. It taps
the receiver's pixel stream, two 30-bit RGB pixels in every cycle of a 137.5 MHz
pixel clock, and keeps a histogram of every frame for the backlight and tone-mapping
firmware, which reads it over a 32-bit valid/ready channel on its own 50 MHz clock.
Four identical hardened tiles (`hist_tile`) each bin one configured source (luma, one
channel, a 16x16 chroma pair or max-RGB) into four two-port 256x32 SRAMs, two lanes by
two frame sets. The top (`moorhen_hist`) holds the input pipeline, the configuration
packet decoder, the broadcast to the tiles, the root clock gates and the read channel.
It is implemented on IHP SG13G2 with OpenROAD-flow-scripts.

![Routed top, moorhen_hist, with its four tiles as black boxes (run R11, commit 7f0a62f)](doc/pictures/moorhen_hist_routed.png)

**Both levels are signed off.** The sign-off command (`signoff`, version 1.6d) gives
SIGNOFF PASS on the tile `hist_tile` (commit bd18d4f's flow, runs R05 and R07) and on
the top `moorhen_hist` (commit 5fe45a1, run R13). Their figures are in
[runs/signoff.csv](runs/signoff.csv). Flat timing across the hierarchy passes on R13.
Two results of the flow bring-up miss, and each is listed below and in
[signoff/pending](signoff/pending): the RC correlation and the global route margin on
the top.

## Targets and measured results

Figures come from the commits and runs named in the last column. Run records are in
[runs/](runs/). "Tile sign-off" is the whole `signoff run signoff/hist_tile.toml` of
commit bd18d4f's flow, and "top sign-off" the whole `signoff run
signoff/moorhen_hist.toml` of commit 5fe45a1 (R13).

| Target (block implementation specification) | Required | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at slow 1.08 V 125 C with 5% OCV, 0.2 ns uncertainty | 7.272 ns, slack >= 0 | tile +0.102 ns; top +0.120 ns | tile sign-off (R07); top sign-off (R13) |
| Hold at fast, 50 ps uncertainty | slack >= 0 | tile +0.026 ns; top +0.050 ns | tile sign-off; top sign-off |
| Microcontroller clock, 50 MHz asynchronous, 0.6 ns uncertainty | slack >= 0 | met: every setup, hold and recovery item of the top passes | top sign-off |
| Scan shift at 25 MHz | slack >= 0 | tile +26.19 ns setup; top +5.08 ns setup at slow, +0.050 ns hold at fast | tile sign-off; top sign-off |
| Full scan, every chain shifts | all chains | 11 chains of the top flushed at 40 ns: tile chains 1,035 and 1,036 flops, top chains 918, 919 and 62 | `make check-scan-top` on R13 |
| Throughput, two pixels per clock without stalls | >= 275 Mpixel/s | 275.03 Mpixel/s (bench_mpixel_per_s) | top sign-off |
| Input delays 2.6 ns (pixels, packets), 10 ns (read request), output 10 ns | as stated | constrained as stated and met | top sign-off |
| Starting utilization | tile 52%, top 58% | tile 51.3%, top spine 58.2% | `flow/checks/utilization.py --start` on the floorplans of R05 and R13 |
| Plain channels between tiles | <= 30 um | 29.82 um | R13 |
| Outline | 2:1 | 3,067.20 x 1,530.90 um (2.003:1), fixed at RTL freeze | R13 |
| Idle standard-cell power | <= 15% of full load | 6.92% (5.81 of 83.94 mW at typical, gate-level activity of the final netlists) | `flow/checks/idle_power.py` on the final databases of R05 and R11 |
| Flops behind clock gates | >= 90% | 97.2% (9,948 of 10,235) | `flow/checks/clock_gating.py` on the synthesized netlists (R11, unchanged since RTL freeze) |
| Static IR drop per rail (2.0% tile, 1.0% top) | <= 3% | VDD 0.090% (tile 0.028%, top 0.063%), VSS 0.082% | `flow/checks/ir_share.py` on both sign-off reports |
| TopMetal2 spacing of wide lines | 5 um | no wide pair runs side by side | `flow/checks/tm2_spacing.py` on R13 |
| RC correlation with OpenRCX on the routed tile | 5% capacitance, 10% delay | **missed**: +17.16% capacitance, +13.41% worst delay of 200 paths | `make check-rc-correlation`, [doc/correlation.rst](doc/correlation.rst) |
| No endpoint that meets its margin after global route fails after extraction | met | tile met; **missed** on the top in R10b (+0.13 ns at global route, -0.255 ns at sign-off) | `make check-margins`; R10 |
| Flat timing across the hierarchy | slack >= 0 between registers | setup +0.097 ns at slow, hold +0.025 ns at fast (R11 missed by 12 ps, R12 by 0.150 ns) | `make check-flat-timing` on R13, [doc/flat_timing.rst](doc/flat_timing.rst) |
| Planned size | tile about 16,000, top about 9,000 cells | tile 15,519, top 4,144 cells | synthesis |

## Status

Closed:

- Specification, interface, integration notes and review table (doc/). RTL freeze is
  declared at commit 540464f with both outlines (doc/specification.rst, Floorplan). No
  run called for an RTL change.
- Reference model with generated cases, and the self-checking top-level bench: 11 runs,
  passing on the RTL and on the synthesized and final netlists of both levels. Line
  coverage 100%, branch coverage 98.1%, mutants 96.7% and 75% in control logic (top
  sign-off).
- Both levels through GDS with SIGNOFF PASS, DRC and LVS clean, with no router
  violation.
- Full scan at both levels, stitched by location, and the scan flush of every chain of
  the tile and of the top (`make check-scan-tile`, `make check-scan-top`).
- The constraints set no slew limit on clock paths, so the project has no clock slew
  check of its own. Sign-off's clocks check holds clock-pin slew at typical to 150 ps
  (top 79.8 ps, R13).
- Hand-off views of both levels (GDS, LEF, Liberty and SPEF per corner, netlists, SDC
  per mode) from `make handoff`, and flat timing of both levels in one session
  (`make check-flat-timing`).
- The own checks of utilization, clock gating, idle power, TopMetal2 spacing, IR share,
  scan flush, flat timing, RC correlation and margins, each seen to fail once on a bad
  input. CI (`make ci`) covers the function checks, coverage, proofs and the tile's
  early flow.

Open:

- The flow's global route estimate is 17% over OpenRCX in capacitance on the routed
  tile, against the 5% target. A calibrated layer RC for the technology set-up is on
  trial and not adopted.
- On the top, the packet decoder's commit path lost 0.38 ns between global route and
  sign-off in R10b, beyond the set-up's 0.10 ns margin. The top now repairs with its own
  margins (0.5 ns after the tree, 0.45 ns at global route), and signs off at +0.120 ns
  (R13).
- Flat timing judges paths between registers and macros. Port paths are listed apart
  and left to the top's sign-off, because the flat session's port budgets count from a
  mean clock arrival that takes in the tiles' registers. The worst of them is a hold of
  -0.024 ns at fast on `scan_in[8]` in that session, which the top's sign-off passes.
- The timing ECO stage (`flow/scripts/eco_timing.tcl`) is off: its detailed route
  routed every net of the top again over the existing wires (runs/r10).
- The unbounded proof of the bank update (abc pdr) is undecided after 30 minutes.
- The tile's abstract carries no antenna areas, so sign-off's antenna check doesn't
  see the nets across the tile edge. A diode stands beside each tile input and each
  gate that a tile drives. The kit's stricter antenna deck was not run on the top's GDS.
- The locked planned sizes (cells = 32,000 for the tile and 18,000 for the top) are
  twice the specification's 16,000 and 9,000 cells. The sign-off size check therefore
  allows three times the specification's size. The measured counts are within the
  specification's figures.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage, mutants, model self-test, unit tests, bounded proofs, four-state reset check, the tile through placement with its floorplan, scan and supply checks, early sign-off of both levels, clock gating coverage |
| `make place-tile`, `make place-top` | One level through placement (stages: `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `final-`) |
| `make all` | Every level to GDS from committed files |
| `make handoff` | The hand-off views of both levels in `build/handoff/` |
| `make -k signoff` | `make all`, then the sign-off command on the tile (`signoff-tile`) and the top (`signoff-top`), and the own checks (`own-checks`): utilization, TopMetal2 spacing, idle power, IR share, clock gating, scan flush of both levels, RC correlation, margins, flat timing, every proof and the four-state check |

Every stage rebuilds when the content of its inputs changes. `build/` may be a link to
a cache folder. The flow runs with 8 threads (`NUM_CORES`).

Tools the project needs: the `signoff` command (sign-off 1.6d, the project's
sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog,
SymbiYosys with z3, KLayout and Python 3.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan: units, pipeline, memories, clocks, floorplan, power, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, packets, frame and reset rules, enough to verify from |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/correlation.rst](doc/correlation.rst) | RC correlation and global route margins of the flow bring-up |
| [doc/flat_timing.rst](doc/flat_timing.rst) | Flat timing across the hierarchy |
| [runs/](runs/) | The run table and the records of runs that decided something |
| [signoff/pending](signoff/pending) | Every open miss with its figure |
