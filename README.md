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

![Routed top, moorhen_hist, with its four tiles as black boxes (run R15, commit f91268d)](doc/pictures/moorhen_hist_routed.png)

**Both levels are signed off.** The sign-off command (`signoff`, version 1.6d) gives
SIGNOFF PASS on the tile `hist_tile` (run R14) and on the top `moorhen_hist` (run
R15), both on commit f91268d's flow. Their figures are in
[runs/signoff.csv](runs/signoff.csv). Flat timing across the hierarchy passes, and the
RC correlation and global route margins of the flow bring-up are met on the routed
tile. One result is not measured on the top and one proof is undecided, as listed
below and in [signoff/pending](signoff/pending).

## Targets and measured results

Figures come from the runs named in the last column. Run records are in
[runs/](runs/). "Tile sign-off" is the whole `signoff run signoff/hist_tile.toml` of run
R14, and "top sign-off" the whole `signoff run signoff/moorhen_hist.toml` of run R15,
both on commit f91268d's flow.

| Target (block implementation specification) | Required | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at slow 1.08 V 125 C with 5% OCV, 0.2 ns uncertainty | 7.272 ns, slack >= 0 | tile +0.094 ns; top +0.123 ns | tile sign-off; top sign-off |
| Hold at fast, 50 ps uncertainty | slack >= 0 | tile +0.023 ns; top +0.037 ns | tile sign-off; top sign-off |
| Microcontroller clock, 50 MHz asynchronous, 0.6 ns uncertainty | slack >= 0 | met: every setup, hold and recovery item of the top passes | top sign-off |
| Scan shift at 25 MHz | slack >= 0 | tile +26.11 ns setup; top +4.60 ns setup at slow, +0.037 ns hold at fast | tile sign-off; top sign-off |
| Full scan, every chain shifts | all chains | 11 chains of the top flushed at 40 ns: tile chains 1,035 and 1,036 flops, top chains 918, 919 and 62 | `tests/scan/scan_flush.py` on the netlists of R14 and R15 |
| Throughput, two pixels per clock without stalls | >= 275 Mpixel/s | 275.03 Mpixel/s (bench_mpixel_per_s) | top sign-off |
| Input delays 2.6 ns (pixels, packets), 10 ns (read request), output 10 ns | as stated | constrained as stated and met | top sign-off |
| Starting utilization | tile 52%, top 58% | tile 51.3%, top spine 58.2% | `flow/checks/utilization.py --start` on the floorplans of R14 and R15 |
| Plain channels between tiles | <= 30 um | 29.82 um | R15 |
| Outline | 2:1 | 3,067.20 x 1,530.90 um (2.003:1), fixed at RTL freeze | R15 |
| Idle standard-cell power | <= 15% of full load | 6.85% (5.76 of 84.05 mW at typical, gate-level activity of the final netlists) | `flow/checks/idle_power.py` on R14 and R15 |
| Flops behind clock gates | >= 90% | 97.2% (9,948 of 10,235) | `flow/checks/clock_gating.py` on the synthesized netlists, unchanged since RTL freeze |
| Static IR drop per rail (2.0% tile, 1.0% top) | <= 3% | VDD 0.106% (tile 0.023%, top 0.083%), VSS 0.095% | `flow/checks/ir_share.py` on both sign-off reports |
| TopMetal2 spacing of wide lines | 5 um | no wide pair runs side by side | `flow/checks/tm2_spacing.py` on R15 |
| RC correlation with OpenRCX on the routed tile | 5% capacitance, 10% delay | -0.31% capacitance, -4.95% worst delay of 200 paths (the kit's values gave +17.16% and +13.41%) | `make check-rc-correlation` on R14, [doc/correlation.rst](doc/correlation.rst) |
| No endpoint that meets its margin after global route fails after extraction | met | tile met (0 of 5,164 setup and 7,291 hold endpoints); not measured on the top, which missed in R10b with the set-up's margin | `make check-margins` on R14; R10 |
| Flat timing across the hierarchy | slack >= 0 between registers | setup +0.091 ns at slow, hold +0.022 ns at fast | `make check-flat-timing` on R14 and R15, [doc/flat_timing.rst](doc/flat_timing.rst) |
| Planned size | tile about 16,000, top about 9,000 cells | tile 15,519, top 4,144 cells | synthesis |

## Status

Closed:

- Specification, interface, integration notes and review table (doc/). RTL freeze is
  declared at commit 540464f with both outlines (doc/specification.rst, Floorplan). No
  run called for an RTL change.
- Reference model with generated cases, and the self-checking top-level bench: 11 runs,
  passing on the RTL and on the synthesized and final netlists of both levels. Line
  coverage 100% at both levels, branch coverage 98.2% (tile) and 98.1% (top), mutants
  93.3% and 90% in control logic (tile), 96.7% and 75% (top).
- Both levels through GDS with SIGNOFF PASS, DRC and LVS clean, with no router
  violation.
- The technology set-up with a layer RC fitted to OpenRCX on the routed tile, which
  meets both results of the flow bring-up on the tile built with it.
- Full scan at both levels, stitched by location, and the scan flush of every chain of
  the tile and of the top (`make check-scan-tile`, `make check-scan-top`).
- The constraints set no slew limit on clock paths, so the project has no clock slew
  check of its own. Sign-off's clocks check holds clock-pin slew at typical to 150 ps
  (top 55.6 ps, R15).
- Hand-off views of both levels (GDS, LEF, Liberty and SPEF per corner, netlists, SDC
  per mode) from `make handoff`, and flat timing of both levels in one session
  (`make check-flat-timing`).
- The own checks of utilization, clock gating, idle power, TopMetal2 spacing, IR share,
  scan flush, flat timing, RC correlation and margins, each seen to fail once on a bad
  input. CI (`make ci`) covers the function checks, coverage, proofs and the tile's
  early flow.

Open:

- The global route margin result is measured on the tile only. On the top, the set-up's
  0.10 ns margin at global route did not hold (R10b: +0.13 ns there, -0.255 ns at
  sign-off), and with the tile's fitted layer RC the top lost 0.94 ns between global
  route and sign-off (R14). The top therefore keeps the kit's layer RC and repairs with
  its own margins, 0.5 ns after the tree and 0.45 ns at global route.
- Flat timing judges paths between registers and macros. Port paths are listed apart
  and left to the top's sign-off, because the flat session's port budgets count from a
  mean clock arrival that takes in the tiles' registers. On R15 the worst of them is a
  hold of +0.011 ns at fast.
- The timing ECO stage (`flow/scripts/eco_timing.tcl`) is off: its detailed route
  routed every net of the top again over the existing wires (runs/r10).
- The unbounded proof of the bank update (abc pdr) is undecided after 30 minutes.
- The tile's abstract carries no antenna areas, so sign-off's antenna check doesn't
  see the nets across the tile edge. A diode stands beside each tile input and each
  gate that a tile drives. The kit's antenna deck, made stricter so that a diode joined
  only through a higher metal does not count, found no violation in R15's GDS. It was
  run by hand (about 8 minutes) and is no make target, so it is not repeated.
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
