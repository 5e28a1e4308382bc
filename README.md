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

`tf_top` at the final stage of run top-r12, fill cells in grey: the first
SRAM row with its centre gap at the north edge, channel A, the second row
with the road buffer, channel B, and the four tiles. The black strips are
the blocked 28.8 um gaps between neighbouring macros.

The specification is in `doc/`: `interface.rst` (ports, word formats,
registers, ordering, reset, BIST), `plan.rst` (structure, pipeline, clocking,
size, budgets and the implementation), `design_review.rst`,
`integration.rst` and `verification.rst`.

## Targets and results

Both levels are signed off. `tf_tile`: run tile-s4, `signoff run
signoff/tf_tile.toml`, ends in SIGNOFF PASS on the layout of run tile-r5
with the RTL at commit 4f0873a (`runs/excerpts/tf_tile_signoff_s4.txt`).
`tf_top`: run top-s5 ends in SIGNOFF PASS, 30 checks, on the layout of run
top-r12 after its ECO stage (`make top-eco`), built from commit 07ba674 with
the ECO script of commit 98bc856 (`runs/excerpts/tf_top_signoff_s5.txt`).
The earlier top runs are in `runs/signoff.rst`. The figures for `tf_top`
below come from top-s5 unless they say otherwise.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C, 250 ps uncertainty, 5% OCV | 8.316 ns, slack >= 0 | tile +0.288 ns; top +0.003 ns (func and mbist); flat -0.131 ns on 2 endpoints (see Status) | tile-s4, top-s5, flat timing |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | tile +0.040 ns (fast), +0.192 ns (slow); top +0.046 ns (fast), +0.156 ns (slow); flat -0.040 ns at the fast corner on 10 endpoints | tile-s4, top-s5, flat timing |
| select loop, one cycle | slack >= 0 | +2.767 ns in each of the four tiles (flat, func, slow corner); +5.969 ns at the fast corner | `make flat-timing` on tile-s4 and top-s5 |
| chi-square at the select stage | <= 6 cycles after the hit register | 6 cycles (plan, Pipeline) | RTL |
| throughput | >= 0.97 combinations per tile-cycle | 0.9977 | bench `workload`, top-s5 |
| directed duplicate test, bit-exact | passes | passes, RTL, tile netlist and top netlist | bench `duplicate`, tile-s4 and top-s5 gatesim |
| port budgets: road 3.3 ns, track 3.7 ns, scan and BIST 4.2 ns | in the SDC of every mode | sdc and constrained checks pass | tile-s4, top-s5 |
| outline | 4.5:1 | 6700.32 x 1489.32 um (4.499:1), die_area_um2 9,978,920 | top-s5 |
| tile utilization at start | 58% | 62.2% at placement, 70.9% routed | tile-r5 |
| channels between tiles | at most 60 um | 39.84, 60.00, 39.84 um | top-r12, `check-top-final` |
| layers | tile Metal1-4, Metal5 straps; top Metal1-5, grid Metal5, TopMetal1, TopMetal2 | as specified (sign-off routing, own layout check) | tile-s4, top-s5 |
| clock slew, typical corner | 150 ps | top 139 ps | top-s5 |
| static IR drop | 1% tile, 2% top | tile 0.226%; top 0.29% with the workload | tile-s4, top-s5 |
| current density | technology LEF limits | tile: worst Metal1 rail at 25% of its limit; top: worst Metal1 pin at 33% | `check-current-tile` on tile-s4, `check-current-top` on top-s5 |
| power | (figure) | tile 31.6 mW, workload run, typical corner; top 186.6 mW with the workload, the tiles' 31.6 mW each included | tile-s4, top-s5 |
| size | about 119,000 placed cells | about 186,000: four tiles of 38,163 and the top's 33,908, including buffers and clock tree | tile-s4, top-s5 |
| bench coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 26 of 30, 19 of 20 | top-s5 |
| DRC, LVS | clean | tile clean; top clean on the kit's main decks (extra rules left out, as at a release) and LVS match, with the tiles and SRAMs as checked black boxes | tile-s4, top-s5 |

## Status

Closed: the specification, the reference model, the RTL at `TILES` = 4,
the bench with eleven runs that pass bit-exact on RTL and on both levels'
netlists, constraints for every mode of both levels, scan chains stitched
at both levels, and both levels signed off. The RTL is frozen at commit
4f0873a (plan, RTL freeze). The project's own checks pass on the signed-off
top (`runs/excerpts/tf_top_own_checks.txt`): scan shift through all eight
chains, the four-state reset simulation, current density, the final layout
check (22 of 22) and the `scan_in` false-path proof.

Open, and listed in `signoff/pending` as a project row:

- Flat timing across the hierarchy (`make flat-timing`, top-s5 and tile-s4)
  misses setup by 0.131 ns on two top-only paths from the road buffer head
  to an SRAM address register, which sign-off reads at +0.037 ns. Flat
  timing reads every delay of that path about 1.3% longer than sign-off, for
  a reason not yet found. It also misses hold by 0.040 ns at the fast
  corner on ten context bus bits from the dispatch into a tile, where it
  sees the tile's own clock tree, which the tile's timing view leaves out.

Not checked or weak:

- The top's DRC leaves out the kit's extra rules, as a release of a design
  over 10,000 cells does (`signoff/tf_top.toml`), because two of their decks
  ran over five hours on the top GDS. The tile ran them in full.
- Density was not checked at either level, and the antenna check cannot
  judge the tile inputs at the top, since the tile's LEF has no gate area.
  The kit's stricter antenna deck was not run.
- The size is about 186,000 placed cells, against the customer's estimate of
  119,000: four tiles is the fewest that the plan's size analysis allows
  (plan, Size).
- The tile's current check sees no current on its Metal5 straps, since the
  `ir` check feeds the tile over their pin shapes, and the top's TopMetal2
  likewise, so those layers are not really judged.
- The flow's wire values at the top are fitted to sign-off's extraction of
  an earlier layout (top-r10). The capacitance fit is within -16% and +18%
  on four nets in five, the resistance fit much looser (plan, Parasitics and
  the ECO).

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
