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

`tf_top` at the final stage of run top-r12, fill cells in grey (the picture
was not drawn again for top-r13, whose floorplan and placement are the same): the first
SRAM row with its centre gap at the north edge, channel A, the second row
with the road buffer, channel B, and the four tiles. The black strips are
the blocked 28.8 um gaps between neighbouring macros.

The specification is in `doc/`: `interface.rst` (ports, word formats,
registers, ordering, reset, BIST), `plan.rst` (structure, pipeline, clocking,
size, budgets and the implementation), `design_review.rst`,
`integration.rst` and `verification.rst`.

## Targets and results

Both levels were built again for these figures. `tf_tile`: run tile-r6
(commit e888f2d, byte for byte the layout of tile-r5) ends in SIGNOFF PASS
in sign-off run tile-s5 (`runs/excerpts/tf_tile_signoff_s5.txt`). `tf_top`:
run top-r13, built at d85f62d with the tile-r6 views (no tile input differs
between the two commits), and its ECO stage of commit 56feaaf, ends in
SIGNOFF PASS with 30 checks in sign-off run top-s7
(`runs/excerpts/tf_top_signoff_s7.txt`). After top-r13 was built, the
top's clock script was corrected (commit 68eec94), because its second move
had removed the repeaters before the eight `scan_out` ports; the ECO joins
those ports to their drivers again. A build of the current tree has not
been run. The RTL is frozen at 4f0873a. Flat timing across both levels
(`make flat-timing` on tile-s5 and top-s7) meets setup and hold in all three
modes at both corners (`runs/excerpts/flat_timing_summary.txt`,
`runs/hierarchy_timing.rst`). Earlier runs are in
`runs/signoff.rst` and `runs/runs.rst`. The `tf_top` figures below come from
top-s7 unless they say otherwise.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C, 250 ps uncertainty, 5% OCV | 8.316 ns, slack >= 0 | tile +0.288 ns; top +0.108 ns; flat +0.108 (func and mbist) ns | tile-s5, top-s7, flat timing |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | tile +0.040 ns (fast), +0.192 ns (slow); top +0.081 ns (fast), +0.167 ns (slow); flat +0.046 ns (fast, inside a tile), +0.192 ns (slow); context bus into the tiles +0.102 ns (fast) | tile-s5, top-s7, flat timing |
| select loop, one cycle | slack >= 0 | +2.956 ns in each of the four tiles (flat, func, slow corner); +6.058 ns at the fast corner | `make flat-timing` on tile-s5 and top-s7 |
| chi-square at the select stage | <= 6 cycles after the hit register | 6 clock edges, asserted in every tile over 73,643 combinations; a copy with one more stage fails | `make check-chi2-latency-selftest` |
| throughput | >= 0.97 combinations per tile-cycle | 0.9977 | bench `workload`, top-s7 |
| directed duplicate test, bit-exact | passes | passes, RTL, tile netlist and top netlist | bench `duplicate`, tile-s5 and top-s7 gatesim |
| port budgets: road 3.3 ns, track 3.7 ns, scan and BIST 4.2 ns | in the SDC of every mode | sdc and constrained checks pass | tile-s5, top-s7 |
| outline | 4.5:1, die_area_um2 at most 9,979,000 | 6700.32 x 1489.32 um (4.499:1), 9,978,920 um2 | top-s7 |
| tile utilization at start | 58% | 58.5% at the start of placement, 62.2% after global placement, 70.9% routed | tile-r6, `check-floorplan` |
| channels between tiles | at most 60 um | 39.84, 60.00, 39.84 um | top-r13, `check-top-final` |
| layers | tile Metal1-4, Metal5 straps; top Metal1-5, grid Metal5, TopMetal1, TopMetal2 | as specified (sign-off routing, own layout check) | tile-s5, top-s7 |
| clock slew, typical corner | 150 ps | top 91 ps | top-s7 |
| static IR drop | 1% tile, 2% top, 3% per rail combined | tile 0.226%; top 0.29% with the workload; top at the tile pins plus the tile's own 0.397% (VDD) and 0.515% (VSS) | tile-s5, top-s7, `check-current-top` |
| current density | technology LEF limits | tile: worst Metal1 pin 25.1%, Metal5 straps fed from one end 62.6%; top: worst Metal1 pin 35.5%, TopMetal2 straps fed from one end 39.5% of the LEF limits | `check-current-tile`, `check-current-top` |
| power | (figure) | tile 31.6 mW with the workload, typical corner; top 187.2 mW with the workload (tiles included), 229.1 mW with MBIST | tile-s5, top-s7, top-s7-mbist |
| size | about 119,000 placed cells | about 188,000: four tiles of 38,163 and the top's 35,181, including buffers and the clock tree | tile-s5, top-s7 |
| bench coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; top 26 of 30 and 19 of 20, tile 29 of 30 and 18 of 20 | top-s7, tile-s5 |
| antennas | kit's rules | sign-off antenna check passes at both levels; the kit's stricter deck finds the tile clean (worst 197.8 against 200) and one top net over the limit (tile input `ctx_data[19]` of `g_tile[3]`, ratio 657 against 200), against 267 on top-r12 | tile-r6, top-r13, `make antenna-strict` |
| DRC, LVS | clean | tile clean; top clean on the kit's main decks (extra rules left out, as at a release) and LVS match, with the tiles and SRAMs as checked black boxes | tile-s5, top-s7 |

## Status

Closed: the specification, the reference model, the RTL at `TILES` = 4,
the bench with eleven runs that pass bit-exact on RTL and on both levels'
netlists, constraints for every mode of both levels, scan chains stitched
at both levels, both levels built again and signed off as above, and
the project's own checks on those layouts (`runs/excerpts/tf_top_own_checks.txt`).
The SRAM clock now leads by 1.2 ns, which leaves 12 hold buffers on SRAM
pins against 1,008 on top-r12, and flat timing reads the Liberty revision
that sign-off reads, which was the whole of the 1.3% it read longer
(`runs/hierarchy_timing.rst`). The hand-off targets (`make handoff`,
`make handoff-check`), the integration notes and the reports across the
hierarchy (`make reports`, `runs/reports.rst`) have landed.

Open:

- The kit's stricter antenna deck (`make antenna-strict`) finds one net of
  top-r13 over its limit: the top net into `ctx_data[19]` of `g_tile[3]`,
  ratio 657 on Metal3 against 200, at the tile's hold buffer behind the pin
  (`runs/excerpts/antenna_strict_tf_top.txt`). The diodes at the tile edge
  mended the other 266 such nets of top-r12. It is listed in
  `signoff/pending` and was not repaired.
- With the kit's later Liberty revision (0.1.4, about 1.3% slower than the
  platform's 0.1.3 that the flow and sign-off read) flat timing misses setup
  by 0.023 ns at the slow corner in func, from `u_cfg/tile_enable[2]` to an
  SRAM address register (`runs/hierarchy_timing.rst`).
- Release 1.0 (a `make signoff` and `signoff run --release` from a clean
  checkout) was not run. The hand-off views in `handoff/` were not written
  for top-r13, and `signoff/tf_top.toml` names no `[[rebuilt]]` views yet.

Not checked or weak:

- The top's DRC leaves out the kit's extra rules, as a release of a design
  over 10,000 cells does (`signoff/tf_top.toml`), because two of their decks
  ran over five hours on the top GDS. The tile ran them in full. Density was
  not checked at either level.
- The tile's timing views cannot carry the 5% derate on the tile's own tree
  or the clock and data slews at its pins, so they read up to 0.077 ns more
  hold and 0.374 ns more setup at a tile pin than flat timing
  (`runs/view_compare.rst`). The top's 0.1 ns hold margin covers the hold
  part, and flat timing is the bar.
- The top's hand-off views part from flat timing by up to 103 ps on the scan
  and `rst_n` inputs, through the tile views' slew-blind checks
  (`runs/excerpts/handoff_views.txt`). Road, track and BIST ports agree
  within 7.1 ps. Those figures are from top-s5; the views were not written
  again for top-r13.
- Fed only at the ends of its TopMetal2 straps, the top's grid would drop
  about 2.9% (an estimate on top-s5 in the integration notes); sign-off feeds
  the straps along their length. The chip must join the straps along their
  length.
- The integration notes (`doc/integration.rst`) still give the figures of
  top-s5 and tile-s4 with those run names; they were not refreshed for
  top-r13.
- The size is about 188,000 placed cells, against the customer's estimate of
  119,000: four tiles is the fewest that the plan's size analysis allows
  (plan, Size).
- The flow's wire values at the top are fitted to sign-off's extraction of
  an earlier layout (top-r10). The resistance fit is loose (plan, Parasitics
  and the ECO).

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

`make signoff` rebuilds both levels from a clean checkout to GDS, repairs
the routed top in its ECO stage (`make top-eco`), runs
`signoff` on each with `--record`, and runs the project's own checks
(`doc/verification.rst`). It takes hours and runs outside CI. Stages can
also be run one at a time, from the stage that changed:

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract
    make top-synth top-floorplan top-place top-cts top-route top-final

`make cases` regenerates `tests/cases/` from `model/gen_cases.py`.
