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

`tf_top` at the final stage of run top-r9, fill cells in grey: the first
SRAM row with its centre gap at the north edge, channel A, the second row
with the road buffer, channel B, and the four tiles. The black strips are
the blocked 28.8 um gaps between neighbouring macros.

The specification is in `doc/`: `interface.rst` (ports, word formats,
registers, ordering, reset, BIST), `plan.rst` (structure, pipeline, clocking,
size, budgets and the implementation), `design_review.rst`,
`integration.rst` and `verification.rst`.

## Targets and results

`tf_tile` is signed off: run tile-s4, `signoff run signoff/tf_tile.toml`,
ends in SIGNOFF PASS on the layout of run tile-r5 with the RTL at commit
4f0873a (`runs/excerpts/tf_tile_signoff_s4.txt`). `tf_top` is not signed
off. Its first whole run, top-s1 on the layout of run top-r9 (commit
bf98276), ends in SIGNOFF FAIL, and its second, top-s2 on the same layout,
was stopped after five hours in two DRC decks. The layout of run top-r10
(commit 77c6831, checks of run top-v2 only) clears equiv and rtl and is
listed under Status. The figures for `tf_top` in the table come from
top-s1 unless they name top-v2.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C, 250 ps uncertainty, 5% OCV | 8.316 ns, slack >= 0 | tile +0.288 ns (sign-off, func); top -0.506 ns (scan links into the tiles in func), -0.395 ns on functional paths; flat -0.599 ns | tile-s4, top-s1, flat timing |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | tile +0.040 ns (fast), +0.192 ns (slow); top -0.140 ns slow, -0.095 ns fast, on scan inputs; flat -0.193 and -0.133 ns | tile-s4, top-s1 |
| select loop, one cycle | slack >= 0 | +2.767 ns in each of the four tiles (flat, func, slow corner); +5.969 ns at the fast corner | `make flat-timing` on tile-s4 and top-s1 |
| chi-square at the select stage | <= 6 cycles after the hit register | 6 cycles (plan, Pipeline) | RTL |
| throughput | >= 0.97 combinations per tile-cycle | 0.9977 | bench `workload`, tile-s4 |
| directed duplicate test, bit-exact | passes | passes, RTL and tile netlist | bench `duplicate`, tile-s4 gatesim |
| port budgets: road 3.3 ns, track 3.7 ns, scan and BIST 4.2 ns | in the SDC of every mode | sdc and constrained checks pass | tile-s4, `signoff --early` on the top |
| outline | 4.5:1 | 6700.32 x 1489.32 um (4.499:1), die_area_um2 9,978,878 | top-r7 |
| tile utilization at start | 58% | 62.2% at placement, 70.9% routed | tile-r5 |
| channels between tiles | at most 60 um | 39.84, 60.00, 39.84 um | top-r7, floorplan check |
| layers | tile Metal1-4, Metal5 straps; top Metal1-5, grid Metal5, TopMetal1, TopMetal2 | tile as specified (sign-off routing); top signals up to Metal5 (sign-off routing, floorplan check) | tile-s4, top-s1 |
| static IR drop | 1% tile, 2% top | tile 0.226%; top 0.30% with the workload, 0.29% with the MBIST run (tile power estimated in that run) | tile-s4, top-s1 |
| current density | technology LEF limits | tile: worst Metal1 rail at 25% of its limit; top: worst tile supply pin on Metal5 at 30% of its limit | `check-current-tile` on tile-s4 |
| power | (figure) | tile 31.6 mW, workload run, typical corner; top about 184 mW with the workload (57.7 mW in the top's cells and macros, `power/instances.tsv`, and the tiles' 31.6 mW each), 100.9 mW with the MBIST run (71.1 mW in the macros) | tile-s4, top-s1 |
| size | about 119,000 placed cells | about 185,000: four tiles of 38,163 and the top's 32,867, including buffers and clock tree | tile-s4, top-s1 |
| bench coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 28 of 30, 18 of 20 | tile-s4 |
| DRC, LVS | clean | tile clean (0 violations, LVS match); top LVS match, with the tiles and SRAMs as checked black boxes; top DRC not finished when this was written | tile-s4, top-s1 |

## Status

Closed: the specification, the reference model, the RTL at `TILES` = 4,
the bench with eleven runs that pass bit-exact on RTL and on the tile's
netlist, constraints for every mode of both levels, scan chains stitched at
both levels, and `tf_tile` signed off. The RTL is frozen at commit
4f0873a (plan, RTL freeze).

Open, and listed in `signoff/pending`:

- `tf_top` setup misses by 1.002 ns in func and mbist on the six links from
  a chain's last lockup latch to its tail flop, and hold by 0.255 ns at the
  slow corner on scan inputs of the track merge (run top-v2 on top-r10).
  The scan links into the tiles now meet setup, since setup to the tiles'
  `scan_in` pins is false in func and mbist, with `check-scan-in-false` as
  the proof. Flat timing has not been run on top-r10.
- `tf_top` electrical and clocks: one SRAM `A_DIN` pin at 0.712 ns of slew
  (limit 0.595 ns), and ten register clock pins in the road input block at
  328 ps of slew (top-v2).
- The top's DRC: two decks of the kit's rules (wells, active and gate, and
  latch-up) ran over five hours on the merged GDS of top-r9 without
  finishing, in both top-s1 and top-s2. The other decks reported 0 errors.
  top-r10 has not been through DRC, LVS, power or IR.
- `make top-eco`, a scripted ECO on the routed top, repaired setup on
  top-r9 (-0.395 to +0.052 ns) and inserted 102 hold buffers, but the
  detailed router then refused to read back its own pin patches at macro
  and port pins (DRT-1010) round after round, so the stage stops and
  sign-off reads the flow's own database.
- The size is about 185,000 placed cells, against the customer's estimate of
  119,000: four tiles is the fewest that the plan's size analysis allows
  (plan, Size).
- The tile's current check sees no current on its Metal5 straps, since the
  `ir` check feeds the tile over their pin shapes, and the top's TopMetal2
  likewise, so those layers are not really judged.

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

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff` on each with `--record`, and runs the project's own checks
(`doc/verification.rst`). It takes hours and runs outside CI. Stages can
also be run one at a time, from the stage that changed:

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract
    make top-synth top-floorplan top-place top-cts top-route top-final

`make cases` regenerates `tests/cases/` from `model/gen_cases.py`.
