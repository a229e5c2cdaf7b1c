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

![Routed top, moorhen_hist, with its four tiles as black boxes (run R45, commit 3e284d6)](doc/pictures/moorhen_hist_routed.png)

**Release 1.2.2 is the signed-off release (run R45). The flow has been fixed twice
since, and the fixed flow has been through sign-off from a clean checkout (run R55) but
not yet through every own check and the release bars.** Run R45 built both levels from a
fresh clone of commit 3e284d6 with `make -k signoff` on an earlier machine of this kind
(Intel Xeon at 2.60 GHz, 15 cores) and ran the sign-off command (`signoff`, version
1.6d) on each: SIGNOFF PASS on `hist_tile` (29 passed) and on `moorhen_hist` (30
passed) at the first run, `record` included, with every own check and its bad input
passing. Run R46 applied the release bars to R45's layouts. The top's global route
stage scales each net's estimate by the global router's usage in its GCells, its share
in the channels and its pin stubs (runs/r44_usage_rc.rst), which answers a packet
decoder commit path at -10.89% that a rebuild of Release 1.2 on another machine found.

A rebuild of Release 1.2.2 doesn't match its fingerprints: the scan hook removed three
tie cells in the order of their memory addresses (runs/r47_rebuild.rst). Commit 2989533
removes them in their names' order, which changes both levels' layouts. On this machine
(AMD EPYC, 15 cores, Debian 13), run R51 took that flow from a clean checkout through
`make -k signoff`: SIGNOFF PASS on both levels, and a second clone (R53) built the same
databases at all 17 stages of both levels. One own check failed on R51: six tile
endpoints met the 0.20 ns setup margin after global routing and failed after routing
and extraction, by up to 0.065 ns (runs/r51_clean_signoff.rst). Commit 3ed7634 has the
tile repair setup to 0.45 ns at global routing (trial run R54), and run R55, a clean
checkout of it, gave SIGNOFF PASS on `hist_tile` (29 passed, after `--record` wrote its figures to
[runs/signoff.csv](runs/signoff.csv), since its setup slack rose from +0.081 to +0.337
ns; the top's recorded figures there are still R45's) and on `moorhen_hist` (30 passed), and passed
the margin and RC correlation checks of both levels (runs/r55_clean_signoff.rst). Run
R57, a clean checkout of commit 490af40, which adds a bench check of the read port,
gave SIGNOFF PASS on both levels with R55's figures, its gate-level runs included
(runs/r56_read_return.rst). The
other own checks, the hand-off views and the release bars have not been run on R55's
or R57's layouts, so the fixed flow has no release yet. The top's scan input paths are not fixed by
the usage scaling (-8.79% on R45, -10.52% on R34's routes), so that row of
[signoff/pending](signoff/pending) stays. The read port accepts requests for up to 3
`mcu_clk` edges after a pixel reset, which the requirements don't allow, and that miss
is listed there too. Weaknesses that remain are listed under Status.

## Targets and measured results

Every figure comes from run R45 on commit 3e284d6 unless the last column names another
run. The tile's figures equal Release 1.2's (R36) in every digit, since its layout did
not change. Run records are in [runs/](runs/). "Sign-off" is the whole `signoff run
signoff/LEVEL.toml` of R45.

| Target (block implementation specification) | Required | Measured | Source |
|---|---|---|---|
| Pixel clock 137.5 MHz, setup at slow 1.08 V 125 C with OCV, 0.2 ns uncertainty | slack >= 0 | tile +0.057 ns; top +0.574 ns | sign-off of each level |
| Hold at fast, 50 ps uncertainty | slack >= 0 | tile +0.053 ns; top +0.050 ns | sign-off of each level |
| Microcontroller clock 50 MHz asynchronous, 0.6 ns setup and 50 ps hold uncertainty | slack >= 0 | met: every setup, hold and recovery item of the top passes | top sign-off |
| Scan shift 25 MHz | slack >= 0 | met in shift mode at both levels; flat shift setup +5.13 ns at slow, hold +0.052 ns at fast | sign-off; `make check-flat-timing` |
| Full scan, every chain shifts | all chains | tile chains of 1,035 and 1,036 flops, top chains of 918, 919 and 62, all flushed at 40 ns | `make check-scan-tile check-scan-top` |
| Input delay 2.6 ns (pixels, packets), 10 ns (read request); output delay 10 ns | as stated | constrained as stated and met | top sign-off |
| No port accepts a transfer while the logic behind it is in reset | no request accepted once `pix_rst_n` is low | **not met**: the read port still accepts requests at up to 3 `mcu_clk` edges (60 ns) after `pix_rst_n` falls, and answers each with `mcu_rsp_error`. `mcu_req_ready` is low from the edge after the `mcu_` side sees the reset | top-level bench, `test=resets_pix` (20 reset phases with a request held), which fails an acceptance after the third edge and any answer but an error |
| Starting utilization | tile 52%, top 58% | tile 51.3%, top spine 58.2% | `flow/checks/utilization.py --start` |
| Plain channels between tiles | <= 30 um | 29.82 um | floorplan |
| Outline, 2:1, fixed at RTL freeze | top 3,067.20 x 1,530.90 um, tile 1,425.60 x 669.06 um | as stated: 4,695,576.5 and 953,811.9 um2 against the locked goals of 4,695,577 and 953,812 um2 | sign-off `goals` |
| Idle standard-cell power (clock running, no valid pixels) | <= 15% of full load | 6.92% (5.87 of 84.75 mW, typical corner, gate-level activity of the final netlists) | `flow/checks/idle_power.py` |
| Flops behind clock gates | >= 90% | 97.2% (9,948 of 10,235) | `flow/checks/clock_gating.py` |
| Static IR drop per rail (split 2.0% tile, 1.0% top) | <= 3% | VDD 0.087% (tile 0.026%, top 0.060%), VSS 0.073% | `flow/checks/ir_share.py` on both sign-off reports |
| Throughput, two pixels per clock without stalls | >= 275 Mpixel/s | 275.03 Mpixel/s | bench, sign-off |
| RC used before extraction against OpenRCX, routed tile | 5% total capacitance, 10% delay on each of the 200 worst paths | -0.06% capacitance, worst path -9.72%; the top, reported: +0.18%, worst path -8.79% | `make check-rc-correlation-tile check-rc-correlation-top`, [doc/correlation.rst](doc/correlation.rst) |
| No endpoint that meets its margin after global routing fails after routing and extraction | met | met on both levels, in func and shift, setup at slow and hold at fast. On the fixed flow the tile missed in R51 (6 endpoints, worst -0.065 ns); with its repair to 0.45 ns at global routing, met on both levels in R55 (tile worst move -0.344 ns, top -0.337 ns) | `make check-margins`; runs/r51_clean_signoff.rst, runs/r54_tile_margin.rst |
| Technology set-up generated from the installed kit at build time, only removing or tightening | generated | generated by `make kit` (flow/kit/make_setup.py). Its don't-use list, cell lists and margins only remove or tighten. Its layer RC replaces the kit's with values measured against OpenRCX, which is neither ([doc/flow.rst](doc/flow.rst)) | R45 |
| Flat timing across the hierarchy | slack >= 0 | setup +0.052 ns at slow, hold +0.052 ns at fast | `make check-flat-timing` |
| Planned size | tile about 16,000, top about 4,100 cells (the specification corrected the top's first estimate of 9,000 to its synthesized size) | tile 15,519, top 4,144 cells (synthesis) | sign-off `size` |

## Status

Closed:

- Specification, interface, integration notes, flow guide and review table (doc/). RTL
  freeze is declared at commit 540464f with both outlines (doc/specification.rst,
  Floorplan), and the floorplan scripts take the frozen outlines and fail when the
  cells pass the placement density.
- Reference model with generated cases, and the self-checking top-level bench: 11 runs,
  passing on the RTL and on the synthesized and final netlists of both levels. Every
  run checks that `mcu_req_ready` is high again within 4 `mcu_clk` edges of a taken
  response, and `random2`'s controller holds `mcu_rsp_ready` low between its
  requests. A one-line read channel fault that waits for `mcu_rsp_ready` after the
  take fails four runs (runs/r56_read_return.rst). Extra
  benches of the same top, with probes bound into the clock gate cells, check clock
  gating: an idle tile must not be clocked, a frame's first pair must start its tile
  clock exactly four edges later, and a tile's local gates must stay closed on a quiet
  stream except the read path's, once for each bin read. They caught seven of the ten
  surviving mutants of both levels. The three left (97 and 103 of the top, 96 of the
  tile) change no output and no required internal behaviour (runs/r21_mutants.rst,
  runs/r23_tile_mutants.rst). The probes find no gate in the gate-level netlists,
  so these checks run on the RTL and the mutants only.
- Proofs: the read sum by k-induction, and the bank update's counts unbounded by
  k-induction (smtbmc with yices) with strengthening assertions, which four broken
  forwarding copies fail (`make proofs proofs-broken`).
- Both levels through GDS from a clean checkout (R45), DRC and LVS clean, with no router
  violation, through one technology set-up: the same generated margins and a layer RC
  measured against OpenRCX, each layer's capacitance fitted to the nets' OpenRCX
  capacitance over their estimated lengths with the total held. The top adds its own
  measured layer RC table, which may only raise the set-up's values, a setup margin of
  0.75 ns at global routing, called for by the 0.727 ns that its commit paths lost in
  run R18, a transition limit of 0.75 ns in its flow constraints, and every third
  track of Metal3 and Metal5 kept free in the channels between the tiles during
  detailed routing (runs/r25_channel_tracks.rst). Repeaters nearer the
  spine's edge than a channel stay out of the channel fence, each root clock gate's
  enable register and inverter are fixed beside the gate, each output port's driver is
  fixed in its pin's row at the core's edge, and antennas are repaired again at the end
  of global routing with a 20% ratio margin (runs/r31_trials.rst, R36). The top's
  global route stage ends with an estimate that scales each net by the global router's
  usage in its GCells, its share in the channels and its pin stubs
  (flow/scripts/usage_rc.tcl, coefficients fitted on R36 in
  flow/moorhen_hist/usage_rc.tsv, runs/r44_usage_rc.rst); its last repair and the checks
  take that estimate.
- The timing ECO stage is on for both levels and routes again only the nets of changed
  or moved cells (runs/r16_eco_incremental.rst). In R45 both levels met timing at the
  ECO's first check (tile +0.052 ns, top +0.570 ns). The tile passed through unchanged.
  The top's ECO ran one round for the set-up's antenna rule, which traces each gate's
  joins to diffusion layer by layer on the routed wires, as the strict deck does: it put
  diodes on 2 gates and routed 2 of 9,041 nets again (runs/r37_antenna_rule.rst).
- The tile's abstract carries each pin's antenna gate and diffusion areas, so sign-off's
  antenna check at the top judges the nets across the tile edge. Each tile input's diode
  is fixed at a free site of its pin's row at the tile edge, 5.6 um from the pin by
  median (R29: 35 um, and two nets over the strict deck's limit). The stricter form of
  the kit's antenna deck, which counts only the diodes that a net reaches, passes on
  R45's top GDS with the tiles in it (`make check-antenna-strict`). It found one gate at
  200.4 on R34's, which OpenROAD's check had passed at 199.47.
- Hand-off views of both levels from `make handoff`: GDS, LEF, Liberty at slow, typical
  and fast, netlists, SPEF per corner and SDC per mode ([doc/integration.rst](doc/integration.rst)).
  The tile's Liberty matches its extracted timing within 10 ps or 1% in every figure
  at slow, typical and fast (worst -9.5, -9.0 and -8.2 ps in R36; `make
  check-handoff-liberty`). Each output's driver now sits at its pin, fixed in the pin's
  row. That driver is the port buffer, `sg13g2_buf_1`, so the output tables end
  at 0.30 pF, and R18's misses, all at 0.58 pF and more, lie beyond them. A load above
  0.30 pF is extrapolated and not checked. The top's LEF matches its GDS pins (`make check-handoff-lef`).
- Own checks of utilization, clock gating, idle power, TopMetal2 spacing, IR share, scan
  flush, flat timing, RC correlation, margins, antennas and the hand-off views, each
  run on its bad input by `make own-checks-broken`. In R45 every own check passed and
  every bad input failed as it must (runs/r45_clean_signoff.rst).
- The top's RC correlation, which the specification asks of the tile only, is reported
  by the same check and meets the tile's limits in R45: +0.18% in total capacitance, and
  no path of the 200 worst over 10% (worst -8.79%, a scan input; the packet decoder's
  commit paths -6.20% at worst, against -7.34% in R36).

Open: [signoff/pending](signoff/pending) holds three rows. The first is the top's RC
correlation, which is not shown to hold on every rebuild: the other machine's rebuild of
Release 1.2 read one commit path at -10.89%, and with the usage-aware estimate R34's
stored routes still read one scan input path at -10.52%. The second is the fingerprint
check, which fails on every rebuild against Release 1.2.2's tables (below). The
release's rebuild doesn't match (R47, R48). Its cause is fixed in commit 2989533, and
clean checkouts of the fixed flow build the same databases at every stage (R49 and R50
on the earlier machine, R51 and R53 on this one). The fixed flow with the tile's margin
(R55) has passed sign-off and the margin and correlation checks, but not yet every own
check and the release bars, so its fingerprints are not a release's. The third is the
read port's acceptance during a pixel reset.

The read port departs from the requirement that no port accepts a transfer while the
logic behind it is in reset. For up to 3 `mcu_clk` edges (60 ns) after `pix_rst_n`
falls, a request is still accepted, and it is answered with `mcu_rsp_error`, so nothing
is lost or doubled. `mcu_req_ready` is a register on `mcu_clk`, and the `mcu_` side
learns of the pixel reset only through a two-flop synchronizer. A ready that fell
between `mcu_clk` edges would let a controller behind the 10 ns output delay count a
request that the block never took, and the controller would then wait forever
([doc/design_review.rst](doc/design_review.rst), row S1). No register on `mcu_clk` can
know at an edge of a pixel reset that fell a few ns before it, so the requirement can't
be met while every `mcu_` output changes only at `mcu_clk` edges, and the RTL keeps the
interface's rule ([doc/interface.rst](doc/interface.rst), Resets).

Weaknesses found by the runs and left as they are:

- The other machine's top parted from R36's at global placement, as R47's and R48's
  did from R45's. The scan hook's order from memory addresses, now fixed, fits it, but
  that machine's logs were not at hand to show the order there (runs/r40_rebuild.rst,
  runs/r47_rebuild.rst).
- The top's scan input paths are the closest to the correlation limit (-8.79% in R45).
  They are short (0.5 to 0.9 ns) and carry one to three long Metal2 and Metal4 nets
  each up the spine to a tile's scan pin. Those nets read more than their GCells' usage
  says, and a third of the path's error is wire delay at the input pins, so the usage
  scaling barely moves the class: -10.52% on R34's routes, -9.02% on R36's
  (runs/r44_usage_rc.rst). A top with a different layout may miss by one of them. The
  architecture puts every scan pin on the south edge, so the north tiles' scan inputs
  keep their 960 um of spine.
- The top's paths still read about 3% short on average (mean -3.01% in R45; the tile
  -2.41%). The set-up scales the estimate's capacitance at the corners but not its
  resistance, which sign-off scales too; with the resistance scaled as well, R36's
  stored routes moved by 0.1 to 0.25 points only, so that is not the cause, and the
  cause is not shown. The set-up was left as it is (doc/correlation.rst).
- The tile's worst correlated path is at -9.72%, and its setup slack at sign-off is
  +0.057 ns.
- On the top, the route stage's own antenna repair took two rounds in R45 (15 diodes,
  then one), and four of the five that the flow allows in R36.
- ECO clock nets are routed without their non-default rule, and the tile's output
  tables end at the port buffer's 0.30 pF (a load above it is extrapolated).

Note on the limits: the locked planned size of the tile (cells = 32,000) is twice the
specification's "about 16,000", so the sign-off size check allows three times the
specification's figure. The top's (8,200) is twice its synthesized 4,100 cells.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage, mutants, model self-test, unit tests, proofs and their broken copies, four-state reset check, the tile through placement with its floorplan, scan and supply checks, early sign-off of both levels, clock gating coverage, the fingerprint comparison on a changed release table |
| `make place-tile`, `make place-top` | One level through placement (stages: `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `final-`) |
| `make all` | Every level to GDS from committed files, timing ECO included |
| `make handoff` | The hand-off views of both levels in `build/handoff/` |
| `make -k signoff` | `make all`, then the sign-off command on the tile (`signoff-tile`) and the top (`signoff-top`), and every own check with its bad input (`own-checks`) |
| `make check-fingerprints` | Each level's stage fingerprints (`make fingerprints`) against the release's in `runs/fingerprints/`; fails on the first stage that differs. Run it before an ECO on the release |
| `make rc-classes-top`, `make rc-table-trial-top RC_TABLE=FILE [USAGE_TABLE=FILE]` | Where the top's estimate and its routed wires part; another layer RC file, with a usage table if given, judged on the top's own global route |
| `make measure-usage-rc-top`, `make update-usage-rc-top RUN=Rnn` | The top's usage table fitted on its routed layout; the committed table rewritten from it |

Every stage rebuilds when the content of its inputs changes. `build/` may be a link to
a cache folder. The flow runs with 8 threads (`NUM_CORES`); keep the count fixed, since
the placer and the router repeat only at the same count. R45's `make -k signoff` took
112 min on this machine (R41: 114 min; R36: 115 min; R22 alone: 128 min).

Tools the project needs: the `signoff` command (sign-off 1.6d, the project's
sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog,
SymbiYosys with z3 and yices, KLayout and Python 3.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan: units, pipeline, memories, clocks, floorplan, power, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, packets, frame and reset rules, enough to verify from |
| [doc/integration.rst](doc/integration.rst) | What chip integration needs: outline, pins, clocks, resets, budgets, scan, power, views |
| [doc/flow.rst](doc/flow.rst) | The flow as the next block takes it: set-up, level settings, own checks, run times |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/correlation.rst](doc/correlation.rst) | Layer RC measurement, RC correlation and global route margins of both levels |
| [doc/flat_timing.rst](doc/flat_timing.rst) | Flat timing across the hierarchy |
| [runs/](runs/) | The run table and the records of runs that decided something |
| [signoff/pending](signoff/pending) | Every open miss with its figure |

## Release 1.2.2

Release 1.2.2 is commit 759bc31, which committed R45's fingerprint tables and figures
and first added this section. Its layouts are those of run R45,
`make -k signoff` from a clean checkout of commit 3e284d6, in which both levels passed
sign-off, `record` included, and every own check passed with every bad input failing as
it must. `signoff run --record` wrote R45's figures of the top to
[runs/signoff.csv](runs/signoff.csv) (the tile's equal Release 1.2's), and run R46 applied
the release bars (`signoff run signoff/LEVEL.toml --release`) to R45's databases at
commit 3e284d6: SIGNOFF PASS on `hist_tile` (29 passed) and SIGNOFF PASS on
`moorhen_hist` (30 passed), as printed. The stage fingerprints in
[runs/fingerprints/](runs/fingerprints/) are R45's: the tile's equal Release 1.2's at
every stage, and the top's equal them up to the clock tree and differ from global
routing on. Runs R47 and R48, fresh clones of commit 759bc31 and of 52d79dd (documents
only after it), rebuilt both levels with `make all check-fingerprints`: the tile matched
at every stage, and the top matched up to `3_2_place_iop` and differed from
`3_3_place_gp` on. So Release 1.2.2's top can't be rebuilt reliably from its commit. The
cause is the scan hook's order of removing the scan outputs' tie cells, taken from
memory addresses (runs/r47_rebuild.rst). Commit 2989533 fixes it and changes the layouts
of both levels; two fresh clones of it, R49 and R50, built the same databases at every
stage of both levels. The commits between 759bc31 and 2989533 change no input of the
layouts: they regenerate the documents' measured tables from R45 and add records.

What Release 1.2.2 adds to 1.2.1: the top's usage-aware global route estimate
(flow/scripts/usage_rc.tcl, its table flow/moorhen_hist/usage_rc.tsv fitted on R36,
`make measure-usage-rc-top` and `make update-usage-rc-top`), which the stage-end repair
and the correlation and margin checks take, and its unit test in CI. The records are
runs/r44_usage_rc.rst, runs/r45_clean_signoff.rst, runs/r46_release.rst and
runs/r47_rebuild.rst (R47 and R48, and R49 and R50 of the fixed flow).

## Release 1.2.1

Release 1.2.1 is commit fa32d4b, which added this section. Its layouts are those of run R41,
`make -k signoff check-fingerprints` from a clean checkout of commit a6deadb, in which
both levels passed sign-off, every own check passed and every stage database of both
levels matched the fingerprints in [runs/fingerprints/](runs/fingerprints/). Those
fingerprints are Release 1.2's (run R36), so Release 1.2.1 has Release 1.2's layouts,
rebuilt; run R40, a fresh clone of commit 02489e5, rebuilt them too. Run R42 applied
the release bars (`signoff run signoff/LEVEL.toml --release`) to R41's databases at
commit a6deadb: SIGNOFF PASS on `hist_tile` (29 passed) and SIGNOFF PASS on
`moorhen_hist` (30 passed), as printed. Later commits fold the estimate report's
readers into the layer RC measurement's, add documents, records and the pending row, and (commit 38191ff) name
the set-up's layer RC file and the top's stamped settings from the build folder, so
that a moved build folder runs nothing again. Run R43, a fresh clone of commit 38191ff,
built the same databases at every stage of both levels (`make all check-fingerprints`),
and ran nothing again once moved. `runs/signoff.csv` holds R36's figures, which R41's
equal.

What Release 1.2.1 adds to 1.2: the stage fingerprints and `make check-fingerprints`
(doc/flow.rst, Rebuilding exactly), which an ECO on the release runs first; the report
of where the top's estimate and its routed wires part (`make rc-classes-top`) and the
layer RC trial (`make rc-table-trial-top`); the records R40 to R43; and the open row
in [signoff/pending](signoff/pending) for the top's RC correlation on the other
machine's rebuild (-10.89%), which this release does not close. The records are
runs/r40_rebuild.rst, runs/r40_rc_classes.rst, runs/r41_clean_signoff.rst,
runs/r42_release.rst and runs/r43_rebuild.rst.

## Release 1.2

Release 1.2 is the commit that adds this section. Its layouts are those of run R36,
`make -k signoff` from a clean checkout of commit 9bdc865, in which both levels passed
sign-off and every own check passed. Later commits change no input of the layouts:
they fix the count of rules that the strict antenna check prints, and add documents
and records. `signoff run --record` wrote R36's figures to
[runs/signoff.csv](runs/signoff.csv) on R36's databases, and run R39 applied the
release bars (`signoff run signoff/LEVEL.toml --release`) at commit 7c0d63e: SIGNOFF
PASS on `hist_tile` (29 passed) and SIGNOFF PASS on `moorhen_hist` (30 passed), as
printed. Nothing stands in [signoff/pending](signoff/pending). The records are
runs/r36_clean_signoff.rst and runs/r39_release.rst.

Against Release 1.1 (R22), the flow adds the layer table fitted to the estimate's
lengths, the free channel tracks, the top's transition limit, the output drivers fixed
at their pins, the tile-edge diodes fixed at the tile's pins, the fence rule, the root
gates' enables fixed beside their gates, the antenna repair with a 20% margin at
global routing and the antenna rule in the top's ECO (runs/r25_channel_tracks.rst,
runs/r31_trials.rst, runs/r37_antenna_rule.rst). Runs R29 and R34 were clean-checkout
runs of earlier states of that flow and are no release.

## Release 1.1

Release 1.1 is the commit that adds this section. Its layouts are those of run R22,
`make -k signoff` from a clean checkout of commit 12d26f0. Later commits change no
input of the layouts: they add benches and own checks, fix one check's bad input,
name the tile's report in the top's sign-off configuration, and update documents and
records. On R22's databases at this commit's configuration, `signoff run --record`
wrote R22's figures to [runs/signoff.csv](runs/signoff.csv), and run R24 applied the
release bars (`signoff run signoff/LEVEL.toml --release`): SIGNOFF PASS on `hist_tile`
(29 passed) and SIGNOFF PASS on `moorhen_hist` (30 passed), as printed. The records are runs/r22_clean_signoff.rst and
runs/r24_release.rst. At Release 1.1 one of the project's own results was open, the
top's RC correlation, which names no sign-off check. Release 1.1's commit holds R22's
figures in runs/signoff.csv.

## Release 1.0

Release 1.0 is the commit that adds this section, whose build files are those of
commit 973fada (later commits change only documents, records, the doctored input of one check and
the label of the layer RC file in the correlation check's report). Its layouts come from run R18, `make -k signoff`
from a clean checkout of commit 973fada, and its figures were recorded in
[runs/signoff.csv](runs/signoff.csv) by `signoff run --record` on the same databases.
Run R19 applied the release bars (`signoff run signoff/LEVEL.toml --release`) to them:
SIGNOFF PASS on `hist_tile` (29 passed) and SIGNOFF PASS on `moorhen_hist` (30 passed), as printed. The records are runs/r18_clean_signoff.rst and
runs/r19_release.rst.
