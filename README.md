# mildenhall-tf

The linearized track fitter of a track-trigger ASIC, in IHP SG13G2 at
120.24 MHz (8.316 ns). Roads arrive from the road finder on a 128-bit
valid/ready stream. Each of four hardened fitter tiles (`tf_tile`)
enumerates a road's hit combinations, one per cycle, forms two constraint
residuals and a chi-square with radix-8 Booth dot products, keeps up to four
candidates in a one-cycle select loop, and computes four helix parameters
for each kept track. The top (`tf_top`) holds the road buffer and fit
constants in thirteen SRAM macros, dispatches roads to the tiles, merges the
tracks onto a 128-bit output, and runs the memory BIST.

![tf_top routed: SRAM rows above, four tiles below](doc/images/tf_top_routed.png)

`tf_top` after the ECO stage of run top-r14, the signed-off layout of
release 1.0, fill cells in grey and signal wires left out (`make top-image
TOP_IMAGE_VARIANT=eco TOP_IMAGE_STAGE=6_final`). Shown are the first SRAM
row with its centre gap at the north edge, channel A, the second row with
the road buffer, channel B, and the four tiles. The black strips are the
blocked 28.8 um gaps between neighbouring macros. The supply grid's 16 um
TopMetal2 straps, which sign-off feeds at their west and east ends, are in
`doc/images/tf_top_supply.png` (the same target with `IMAGE_SUPPLY=1`).

The specification is in `doc/`: `interface.rst` (ports, word formats,
registers, ordering, reset, BIST), `plan.rst` (structure, pipeline, clocking,
size, budgets and the implementation), `design_review.rst`,
`integration.rst`, `verification.rst` and `release.rst`.

## Release 1.1, deferred

Release 1.1 is to recover the power that release 1.0's clock trees wasted.
Its work is deferred, and main builds its development layout:

- the clock trees are built from their loads (plan, Clock tree; the tries
  are in `runs/clock_trees.rst`);
- the top's port registers are held within 0.5 ns of the mean clock
  arrival of all flops, the reference of sign-off's port skew check: the
  branch behind the output clock gate is built again at the tree stage, and
  the ECO balances the port registers against that mean on its extracted
  wires (plan, Clock tree; `runs/clock_trees.rst`, Port registers);
- the top's antenna repair works to the kit's limits less 10%, at global
  route and in the ECO (plan, Antennas at the tile edge);
- `make report-power` splits sign-off's power table by class.

The hand-off views of this layout are not committed, so the top's
`rebuilt` stands in `signoff/pending`, 1.1 is not released, and release
1.0 (6d24f1c) stays the signed-off design.

One `make signoff` from a clean checkout of 8da33b2, with an empty build
folder and the flows at 12 threads, built tile-r12 and top-r19 and ran
every step, the project's own checks included: 28 passed, none failed,
in 3 h 35 min. tile-s12 ends in SIGNOFF PASS and top-s23 in SIGNOFF
OPEN, with `rebuilt` open and every other check that applies passed. The
lock check read N/A in that clone, which had no lock beside it, and
`signoff lock` in the main checkout passes (`runs/signoff.rst`, One make
signoff of main). The figures below are from that run.

| figure (typical corner, workload) | 1.0 | 1.1 target | tile-r12 / top-r19 | run |
|---|---|---|---|---|
| tf_tile power | 31.59 mW | at most 25.5 mW | 23.83 mW | tile-s12 |
| tf_tile clock power | 11.64 mW | at most 5.0 mW | 4.16 mW | tile-s12 |
| tf_top power, tiles included | 187.19 mW | at most 155 mW | 143.58 mW | top-s23 |
| tf_top clock power | 24.27 mW | at most 12.0 mW | 11.79 mW | top-s23 |
| tile setup / hold (fast) | +0.288 / +0.040 ns | slack >= 0 | +0.347 / +0.027 ns | tile-s12 |
| top setup / hold (fast) | +0.110 / +0.082 ns | slack >= 0 | +0.045 / +0.088 ns | top-s23 |
| tile clock latency, slow | 2.029 ns | (figure) | 1.737 ns | tile-s12 |
| clock slew, typical | tile 80 ps, top 85 ps | 150 ps | tile 136 ps, top 114 ps | tile-s12, top-s23 |
| top port skew, slow / typical / fast | 0.442 ns (slow) | 0.5 ns | 0.417 / 0.260 / 0.164 ns | top-s23 |
| top register clock skew, slow | 1.343 ns | (figure) | 2.596 ns | top-s23 |
| hold buffers, top | 1,397 | (figure) | 1,846 | `make reports` |
| antenna diodes, top | - | (figure) | 2,666, of which 2,150 at the tile edges and 101 from the ECO | `make reports` |
| strict antenna deck, worst net | top 200.6 and 200.4, standing | at most 200, or 220 standing | no net over 200: top 180.1 (`net31869`), tile 198.1 | `make antenna-strict` |
| MBIST run power | 229.1 mW | reported | not run on top-r19 | |
| flat timing, func slow setup / hold | +0.110 / +0.046 ns | slack >= 0 | +0.045 / +0.215 ns (fast hold +0.060 ns), met in every mode | `make flat-timing` |
| tile views against flat timing, worst setup / hold | 0.455 / 0.171 ns | (figure) | 0.320 / 0.362 ns (slow) | `make view-compare` |

The tile's layout equals tile-r11's byte for byte (DEF, database,
netlist). The figures of the sign-off runs are in `runs/signoff.csv`, and
the summaries of top-s23 and tile-s12 in
`runs/excerpts/tf_top_signoff_s23.txt` and
`runs/excerpts/tf_tile_signoff_s12.txt`. Setup at the top keeps 0.045 ns,
on the path from `u_cfg/tile_enable[0]` to an SRAM address register, and
port skew keeps 0.083 ns of the bar at the slow corner.

## Release 1.0

Release 1.0 is commit 6d24f1c (`doc/release.rst`). Both levels were built
by `make signoff` in a clean checkout of f31156a: `tf_tile` as run tile-r7
(the layout of tile-r6, byte for byte) and `tf_top` as run top-r14. The
top's ECO stage and the steps after it ran again at 5b316dd, after sign-off
run top-s8 had failed on one antenna net; no input of the tile's flow or of
the top's base flow changed. `signoff run --release` ends in SIGNOFF PASS on
`tf_tile` (tile-s7) and SIGNOFF PASS with 32 checks on `tf_top` (top-s10), and the
recorded runs tile-s6 and top-s9 both end in SIGNOFF PASS
(`runs/signoff.rst`). The RTL is frozen at 4f0873a.

One `make signoff` from a clean checkout of faf570b then rebuilt both levels
in a single run, with an empty build folder: tile-r8 and top-r15 equal
tile-r7 and top-r14 byte for byte (DEF, database, netlists, views; the GDS
files record by record apart from their dates), and the hand-off views equal
those in `handoff/`. tile-s8 ends in SIGNOFF PASS. The top's run in it,
top-s11, failed in `rebuilt` alone, since the script judged the top before
writing the hand-off views that `rebuilt` compares; 46a6bfb orders it, and
the recorded run top-s12 on the same layouts ends in SIGNOFF PASS, as do the
release runs tile-s9 and top-s13 (`signoff run --release`, 28 and 32 checks)
at 46a6bfb (`runs/release_build.rst`, One build from one commit). The
figures below are from top-s9, tile-s6 and the own checks of the release
build; tile-s8, top-s12 and the own checks of the one-commit build give the
same figures.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C, 250 ps uncertainty, 5% OCV | 8.316 ns, slack >= 0 | tile +0.288 ns; top +0.110 ns; flat +0.110 ns (func and mbist) | tile-s6, top-s9, `make flat-timing` |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | tile +0.040 ns (fast); top +0.082 ns (fast), +0.186 ns (slow); flat +0.046 ns (fast, inside a tile), +0.192 ns (slow) | tile-s6, top-s9, flat timing |
| select loop, one cycle | slack >= 0 | +2.956 ns in each of the four tiles (flat, func, slow corner); +6.058 ns at the fast corner | flat timing |
| chi-square at the select stage | <= 6 cycles after the hit register | 6 clock edges, asserted in every tile; a copy with one more stage fails | `make check-chi2-latency-selftest` |
| throughput | >= 0.97 combinations per tile-cycle | 0.9977 | bench `workload`, top-s9 |
| directed duplicate test, bit-exact | passes | passes, RTL, tile netlist and top netlist | bench `duplicate`, tile-s6 and top-s9 gatesim |
| port budgets: road 3.3 ns, track 3.7 ns, scan and BIST 4.2 ns | in the SDC of every mode | sdc and constrained checks pass | tile-s6, top-s9 |
| outline | 4.5:1, die_area_um2 at most 9,979,000 | 6700.32 x 1489.32 um (4.499:1), 9,978,920 um2 | top-s9 |
| tile utilization at start | 58% | 58.5% at the start of placement, 70.9% routed | tile-r7, `check-floorplan` |
| channels between tiles | at most 60 um | 39.84, 60.00, 39.84 um | top-r14, `check-top-final` |
| layers | tile Metal1-4, Metal5 straps; top Metal1-5, grid Metal5, TopMetal1, TopMetal2 | as specified | tile-s6, top-s9 |
| clock slew, typical corner | 150 ps | top 85 ps, tile 80 ps | top-s9, tile-s6 |
| static IR drop | 1% tile, 2% top, 3% per rail combined | tile 0.226%; top 0.682% with the supply at the strap ends, where the chip can join it; at a tile's worst rail 0.794% (VDD) and 0.888% (VSS) | tile-s6, top-s9, `check-current-top` |
| current density | technology LEF limits | top: worst Metal1 pin 37.5% (VDD; 35.9% on VSS), TopMetal2 straps fed from one end 5.4%; tile: Metal5 straps fed from one end 62.6% of the LEF limits; signal nets: worst 52.2% of a 0.16 um Metal1 wire's DC limit, with a full charge every cycle at 1.32 V | `check-current-tile`, `check-current-top`, `check-signal-em` |
| power | (figure) | tile 31.6 mW with the workload; top 187.2 mW with the workload (tiles included), 229.1 mW with MBIST | tile-s6, top-s9, top-s9-mbist |
| size | about 119,000 placed cells | about 188,000: four tiles of 38,163 and the top's 35,229, including buffers and the clock tree | tile-s6, top-s9 |
| bench coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; top 26 of 30 and 19 of 20, tile 29 of 30 and 18 of 20 | top-s9, tile-s6 |
| antennas | kit's rules | sign-off clean at both levels, the tile's LEF now carrying its pins' antenna areas; the kit's stricter deck finds the tile clean and two top nets at 200.6 and 200.4 against 200, which stand | tile-r7, top-r14, `make antenna-strict` |
| DRC, LVS | clean | tile clean with the extra rules; top clean on the kit's main decks (extra rules left out, as at a release) and LVS match, with the tiles and SRAMs as checked black boxes | tile-s6, top-s9 |
| hand-off views | agree with the design | every Liberty view within 6.1 ps of flat timing at every port group and corner | `make handoff-check` |

## Status

Closed: the specification, the reference model, the RTL at `TILES` = 4,
the bench with eleven runs that pass bit-exact on RTL and on both levels'
netlists, constraints for every mode of both levels, scan chains stitched
at both levels, both levels built from a clean checkout and signed off as
above, flat timing met in every mode at both corners, the hand-off set
(`handoff/`, `make handoff`), the integration notes and the reports across
the hierarchy (`make reports`, `runs/reports.rst`). The top's crossing
entry for the tiles' track words names only the 15 bits that the tile ties
to zero, and the structure and crossing checks pass on the layout that main
builds (top-s23 on top-r19). The top's port skew is met on that layout
(0.417 ns, top-s23). `signoff/pending` lists one item, the top's
`rebuilt`, until release 1.1 commits its hand-off views.

Open and weak (release 1.0's items are also in `doc/release.rst`, with
their figures):

- Release 1.1 is not released. Its hand-off views are not committed, so
  the top's `rebuilt` fails on the layout that main builds and stands in
  `signoff/pending`; the release build, the release runs and the 1.1
  section of `doc/release.rst` wait. The SRAM lead of 1.2 ns left 370 hold
  buffers on SRAM pins in top-r16, and the top's register skew is 2.6 ns
  (`runs/clock_trees.rst`, Result). On top-r19 setup keeps 0.045 ns and
  port skew 0.083 ns at the slow corner (top-s23). The tree stage balances
  the port registers against their own mean, which is not sign-off's
  reference, and the ECO settles them; a tree stage aimed at the mean of
  all flops was not tried. The MBIST run power was not measured on
  top-r19.
- The tile's flow repairs antennas to the kit's limits with no margin. The
  strict deck passes the tile, whose worst net reads 198.1 against 200
  (`clknet_4_10__leaf_u_ctx/g_store[1].first_clk`, tile-r12 as tile-r11).
  On top-r19 the top's repair, which keeps a 10% margin, leaves no top net
  over 180.1.
- In release 1.0 (6d24f1c), the kit's stricter antenna deck leaves two top
  nets at 200.6 and 200.4 against 200, which stand in
  `scripts/antenna_standing.txt`. The layout that main builds needs no
  standing entry and has neither net, but the two entries are still in the
  file that `make antenna-strict` reads at 8da33b2, so a net of the same
  name on a later layout would stand up to the same ratio.
- On the kit's later Liberty revision (0.1.4, about 1.3% slower than the
  platform's 0.1.3 that the flow and sign-off read) flat timing missed setup
  by 0.021 ns on one path from `u_cfg/tile_enable[2]` to an SRAM address
  register.
- The top's DRC leaves out the kit's extra rules, as a release of a design
  over 10,000 cells does, because two of their decks ran over five hours on
  the top GDS.
- No fill is inserted at either level. The kit's density deck (`make
  report-density`) finds no maximum broken, and the global minimum of 35%
  missed on Metal1 to Metal5 at both levels (down to 9.9%), on Activ at the
  top (32.5%) and on TopMetal1 at the top (5.7% against 25%).
- Crosstalk is not analysed with timing windows, which no timer here does.
  A first-order bound (`make report-crosstalk-bound`, coupling doubled on
  late paths and left out on early ones) misses setup by 2.42 ns and hold
  by 0.92 ns, so it cannot show crosstalk harmless.
- Electromigration is checked against the LEF's DC limits only; it gives no
  RMS or peak limits.
- The tile's timing views cannot carry the 5% derate on the tile's own tree
  or the slews at its pins (`runs/view_compare.rst`); flat timing is the
  bar and meets.
- The size is about 188,000 placed cells against the customer's estimate of
  119,000: four tiles is the fewest that the plan's size analysis allows
  (plan, Size).
- The flow's wire values at the top are fitted to sign-off's extraction of
  an earlier layout (top-r10). Fitted again on the release layout they
  agree within 2% in capacitance and 8% in resistance on every layer, but
  the resistance fit over single nets stays loose (10th to 90th percentile
  -74% to +36%), since a net's resistor sum also holds its vias.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench `tf_tb` and the SRAM simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases and the floorplan check's bad input |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks by level |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and the records of runs that decided something |

## Tools

The machine image provides everything: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and is required. Only a run of
`signoff` that ends in SIGNOFF PASS is signed off.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model, that the generated cases are current, runs
`signoff run signoff/tf_top.toml --only lock,design,bench,coverage,mutants`,
takes `tf_tile` through placement and holds it to the floorplan targets,
writes the placed tile's views, takes `tf_top` through global placement and
holds it to its floorplan targets, and runs `signoff run --early` on both
levels. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS with the
flows at 12 threads, repairs the routed top in its ECO stage
(`make top-eco`), runs `signoff` on the tile with `--record` beside the
top's build, runs it on the top once to give the hand-off its netlists and
SPEFs, writes the hand-off set (`make handoff`), runs it on the top again
with `--record` and the hand-off views in place (the top's `[[rebuilt]]`
entries compare them), and runs the project's own checks
(`doc/verification.rst`). It takes about three and a half hours and runs
outside CI. `SIGNOFF_FROM=STEP make signoff` starts at a step whose
earlier results stand. A release then runs `signoff run --release` on each
level, with its own `--out`, after `make handoff-update` has committed the
hand-off views. Stages can
also be run one at a time, from the stage that changed:

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract
    make top-synth top-floorplan top-place top-cts top-route top-final

`make cases` regenerates `tests/cases/` from `model/gen_cases.py`.
