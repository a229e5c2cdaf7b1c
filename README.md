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

![Routed tile, hist_tile (tile sign-off, commit bd18d4f)](doc/pictures/hist_tile_routed.png)

**The design is not signed off.** The tile `hist_tile` is signed off (SIGNOFF PASS,
commit bd18d4f's flow, figures in runs/signoff.csv). The top is placed and through the
clock tree, not routed. See "Status" below.

## Targets and measured results

Figures come from the commits and runs named in the last column. Run records are in
[runs/](runs/); "tile sign-off" is the full `signoff run signoff/hist_tile.toml` of
commit bd18d4f.

| Target (block implementation specification) | Required | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at slow 1.08 V 125 C with 5% OCV, 0.2 ns uncertainty | 7.272 ns, slack >= 0 | tile +0.102 ns (signed off); top +0.118 ns after the clock tree, not routed | tile sign-off (R05, R07); R06b |
| Hold at fast, 50 ps uncertainty | slack >= 0 | tile +0.026 ns; top +0.077 ns after the tree (slow corner only) | tile sign-off; R06b |
| Microcontroller clock, 50 MHz asynchronous, 0.6 ns uncertainty | slack >= 0 | top only, not routed | R06 |
| Scan shift at 25 MHz | slack >= 0 | tile setup +26.19 ns at slow, hold +0.026 ns at fast, chains of 1,035 and 1,036 flops | tile sign-off |
| Throughput, two pixels per clock without stalls | >= 275 Mpixel/s | 275.03 Mpixel/s (bench_mpixel_per_s) | bench, commit 540464f |
| Input delays 2.6 ns (pixels, packets), 10 ns (read request), output 10 ns | as stated | constrained as stated, early sign-off passes on both levels | CI |
| Starting utilization | tile 52%, top 58% | tile 48.1%, top spine 53.6% on the floorplan databases (57.5% and 65.2% placed) | flow/checks/utilization.py --start, R05 and R06b |
| Plain channels between tiles | <= 30 um | 29.82 um | R06b |
| Outline | 2:1 | 3067.20 x 1530.90 um (2.003:1) | R06b |
| Idle standard-cell power | <= 15% of full load | 4.13% (3.33 of 80.46 mW, estimate, see below) | flow/checks/idle_power.py on the databases of R05 and R06b |
| Flops behind clock gates | >= 90% | 97.2% (9,948 of 10,235) | flow/checks/clock_gating.py, commit 9afe1d7 |
| Static IR drop per rail (2.0% tile, 1.0% top) | <= 3% | tile 0.03%; top not run | tile sign-off |
| RC correlation with OpenRCX (5% capacitance, 10% delay) | met | not measured | open |
| No endpoint that meets its margin after global route fails after extraction | met | not measured | open |
| Planned size | tile about 16,000, top about 9,000 cells | tile 15,519, top 4,144 cells | synthesis, commit bd18d4f |

The idle power figure uses gate-level activity of the bench's workload and idle runs,
the tile's routed database with extracted parasitics and the top's placed database
with estimated parasitics, so it is an estimate until the top is routed.

## Status

Closed:

- Specification, interface, integration notes and review table (doc/).
- Reference model with generated cases, and the self-checking top-level bench: 11 runs,
  all passing on the RTL and, at the tile's sign-off, on both netlists from four starts.
  Line coverage 100%, branch coverage 98.2%, mutants 28 of 30 and 18 of 20 (tile run).
- RTL of both levels, pipelined for 7.272 ns, unit tests and proofs of the bank update
  and the read sum.
- Constraints by mode for both levels, technology set-up generated from the kit, flow
  scripts, floorplans, power grids and scan stitching of both levels.
- The tile through GDS with SIGNOFF PASS: setup +0.102 ns at slow, hold +0.026 ns at
  fast, DRC and LVS clean, 0 router violations, IR drop 0.03%, 17.2 mW on the workload.
- The top placed and through the clock tree at 7.272 ns against views of the routed tile.
- CI (`make ci`, about 9 minutes at 4 threads) and the own checks of utilization,
  clock gating, idle power, TopMetal2 spacing, the IR share and the tile's scan flush,
  each seen to fail once on a bad input.

Open (each is listed in [signoff/pending](signoff/pending) with its figure):

- The top is not routed, so it has no GDS, no sign-off run, no IR figure and no
  flat timing across the hierarchy. Its first global route was stopped with 463
  overflowing gcells in the spine beside the south tiles' pins (runs/r08).
- The RC correlation and the global-route-to-signoff margin tables of the flow bring-up
  are not measured. The scan shift simulation covers the tile's two chains (tests/scan), not
  yet the top's.
- Starting utilization measured on the floorplan databases is 48.1% in the tile and
  53.6% in the top's spine, under the 52% and 58% targets. The flow sizes its cores
  from an estimate that counts a tie cell for every tied pin.
- The unbounded proof of the bank update (abc pdr) is undecided after 30 minutes.
- RTL freeze is not declared, and the outline above is not yet fixed. With the real
  areas the 2:1 outline and a 52% tile can't both fill the die height, so 132 um of
  top core height carries no tile (doc/specification.rst, Floorplan).
- The locked planned sizes (cells = 32,000 for the tile and 18,000 for the top) are
  twice the specification's 16,000 and 9,000 cells. The sign-off size check therefore
  allows three times the specification's size. The measured counts are within the
  specification's figures.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage, mutants, model self-test, unit tests, bounded proofs, four-state reset check, the tile through placement with its floorplan, scan and supply checks, early sign-off of both levels, clock gating coverage |
| `make place-tile`, `make place-top` | One level through placement (stages: `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `final-`) |
| `make all` | Every level to GDS from committed files |
| `make signoff` | `make all`, then the sign-off command on the tile and the top, the own target checks, every proof and the four-state check |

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
| [runs/](runs/) | The run table and the records of runs that decided something |
| [signoff/pending](signoff/pending) | Every open miss with its figure |
