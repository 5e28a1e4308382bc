Release 1.0
===========

Release 1.0 of ``tf_top`` is commit 6d24f1c. Its layouts, tile-r7 and
top-r14, were built by ``make signoff`` in a clean checkout of commit
f31156a with an empty build folder, the flows at 12 threads. The top's
first sign-off run failed on one antenna net, so the ECO stage was changed
and ``make signoff`` was run again from that stage at 5b316dd
(``SIGNOFF_FROM=top_eco``), on the same tile and the same base of the top.
The release runs of ``signoff`` were made at 6d24f1c on those layouts.

Between f31156a and 6d24f1c no input of the tile's flow or of the top's
base flow changed. 0bc9baa and 5b316dd change the ECO stage and
``scripts/signoff.sh``; the others change documents, records, the hand-off
views with their ``[[rebuilt]]`` entries, and own checks.

A single ``make signoff`` from a clean checkout of faf570b, with an empty
build folder, rebuilt both levels in one run: tile-r8 and top-r15 equal
tile-r7 and top-r14 byte for byte in their DEF, database, netlists and
views, and their GDS files record by record apart from the dates that the
stream writer sets. Its tile run tile-s8 ends in SIGNOFF PASS. Its top run
top-s11 failed in ``rebuilt`` alone, because the script judged the top
before writing the hand-off views that ``rebuilt`` compares; 46a6bfb judges
the top once before the hand-off and once after it, and the recorded run
top-s12, made with ``SIGNOFF_FROM=handoff`` at 46a6bfb on the same layouts,
ends in SIGNOFF PASS, and so do the release runs tile-s9 and top-s13 there
(Release build, runs tile-r7 and top-r14, section One build from one
commit).

Three commits after 6d24f1c touch scripts, none of them a layout input:
1a693e9 counts the ECO's antenna buffer in the size report (``make
reports`` then passed on the release build) and names the antenna step's
congestion report, 3de6d38 lists the two strict-deck nets that stand, and
9fdd548 makes ``make signoff`` end at a failed build step. The others after
it are documents and records.

Signed off
----------

============ ======== ====================== ===================================
run          level    layout                 verdict
============ ======== ====================== ===================================
tile-s7      tf_tile  tile-r7                SIGNOFF PASS, ``--release``, 28 checks
top-s10      tf_top   top-r14 after its ECO  SIGNOFF PASS, ``--release``, 32 checks
tile-s6      tf_tile  tile-r7                SIGNOFF PASS, ``--record``, 27 checks
top-s9       tf_top   top-r14 after its ECO  SIGNOFF PASS, ``--record``, 30 checks
============ ======== ====================== ===================================

The figures below are from top-s9 and tile-s6, whose figures the release
runs compared with the record (``runs/signoff.csv``), and from the project's
own checks on the same layouts (``runs/release_build.rst``).

=============================================== ==================== ===========================================
target (specification)                          limit                measured
=============================================== ==================== ===========================================
setup at slow_1p08V_125C, 8.316 ns              slack >= 0           tile +0.288 ns, top +0.110 ns, flat +0.110 ns
hold at slow and fast                           slack >= 0           tile +0.040 ns, top +0.082 ns, flat +0.046 ns (fast)
select loop, one cycle                          slack >= 0           +2.956 ns slow, +6.058 ns fast, each tile (flat)
static IR drop, supply at the strap ends        2% top, 1% tile,     top 0.682%, tile 0.226%, at a tile's worst
                                                3% combined          rail 0.794% (VDD) and 0.888% (VSS)
clock slew, typical corner                      150 ps               85 ps
power with the workload, typical corner         (figure)             187.2 mW (tiles 31.6 mW each), MBIST 229.1 mW
outline                                         die_area_um2 at most 6700.32 x 1489.32 um, 9,978,920 um2
                                                9,979,000
DRC, LVS                                        clean                0 markers (top: main decks), LVS match
antennas                                        kit's rules          sign-off clean at both levels; strict deck:
                                                                     tile clean, two top nets at 200.6 and 200.4
placed cells                                    about 119,000        about 188,000 (four tiles of 38,163 and
                                                                     the top's 35,229)
=============================================== ==================== ===========================================

Hand-off set
------------

``make handoff`` wrote the set from the databases that top-s9 and tile-s6
judged. The text views are committed under ``handoff/``, and the top's
sign-off configuration names them under ``[[rebuilt]]``, so that sign-off
holds them equal to a rebuild:

- ``tf_top.lef``, the abstract with its pins, obstructions, the TopMetal2
  supply straps and each signal pin's antenna gate and diffusion areas;
- ``tf_top_slow_1p08V_125C.lib``, ``tf_top_typ_1p20V_25C.lib`` and
  ``tf_top_fast_1p32V_m40C.lib``, each written in a session of its own from
  the flat design of both levels' sign-off netlists and SPEFs, from
  constraints without a driving cell on ``clk``;
- ``tf_top_func.sdc``, ``tf_top_shift.sdc``, ``tf_top_mbist.sdc`` and
  ``tf_top_common.tcl``.

The GDS, the final netlists of both levels (with and without supplies) and
the SPEF of each level at each corner stay in ``build/handoff``, and
``handoff/manifest.txt`` gives their sizes and SHA-256 sums. Its commit line
reads 5b316dd "with uncommitted changes": the checkout's only change was
``runs/signoff.csv``, which the sign-off runs had just written.

Every Liberty view agrees with flat timing within 6.1 ps at every port group
and corner (``make handoff-check``, ``runs/excerpts/handoff_views.txt``).
The integration notes give the pin map, supply, clock, port budgets, reset,
modes, BIST and scan procedures, and what is left to the chip.

Open items and misses
---------------------

- The one-commit build ran ``make signoff`` at faf570b and, after the
  script's order was fixed, continued from the hand-off step at 46a6bfb.
  The fixed script has not yet run end to end from a clean checkout.
- Two top nets stand over the strict antenna deck's limit, ``ctx_data[63]``
  at 200.6 and ``g_const[1].u_sram/net29043`` at 200.4 against 200
  (``scripts/antenna_standing.txt``). Sign-off's antenna check passes both.
- On the kit's later Liberty revision (0.1.4, about 1.3% slower than the
  platform's 0.1.3 that the flow and sign-off read) flat timing misses setup
  by 0.021 ns on one path at slow in func and mbist, from
  ``u_cfg/tile_enable[2]`` to an SRAM address register.
- The tile's timing views cannot carry the 5% derate on the tile's own tree
  or the slews at its pins, so they read up to 0.46 ns more setup and
  0.17 ns more hold at a tile pin than flat timing (``make view-compare``).
  The top keeps 0.1 ns of hold margin, and flat timing, which meets, is the
  bar.
- The size is about 188,000 placed cells against the estimate of 119,000
  (plan, Size).
- The flow's wire values at the top are fitted to sign-off's extraction of
  top-r10, with a loose resistance fit (plan, Parasitics and the ECO). The
  same fit on top-r14 agrees within 2% in capacitance and 8% in resistance
  per layer.
- The ECO's diode rounds (``repair_antennas -allow_congestion``) still
  write a congestion report with a garbled file name into the checkout's
  root; the one-commit build left one there. 1a693e9 named only the report
  of the antenna buffer step. The file has no effect on the layout.
- Mutants: top 26 of 30 and 19 of 20, tile 29 of 30 and 18 of 20; the
  survivors and why the ports cannot see them are in the verification notes.

Checks not run
--------------

- The kit's extra DRC rules at the top: two of their decks ran over five
  hours on the top GDS. The tile runs them in full.
- Metal and active fill: left to the chip. The kit's density deck
  (``make report-density``, run on the release build's GDS,
  ``runs/excerpts/density_release.txt``) finds no layer over a maximum, and
  without fill the global minimum of 35% is missed on Metal1 to Metal5 at
  both levels (tile 32.5, 11.3, 18.8, 10.8 and 9.9%; top 28.2, 13.9, 22.0,
  14.6 and 11.5%), on Activ at the top (32.5%) and on TopMetal1 at the top
  (5.7% against 25%); 190 of the top's 800 um windows are under 25% on
  Metal1 to Metal5.
- Crosstalk with timing windows, which no timer on this machine computes.
  The first-order bound of ``make report-crosstalk-bound`` (flat timing
  with every coupling capacitance doubled on late paths and left out on
  early ones, the common clock path credited) does not meet: on the release
  build setup reads -2.424 ns at slow (the road buffer's head to an SRAM
  address register) and hold -0.919 ns at slow and -0.429 ns at fast
  (``runs/excerpts/crosstalk_bound_release.txt``). The bound takes every
  neighbour of every net to switch against it at once, so it shows only
  that crosstalk cannot be dismissed without that analysis.
- Dynamic drop, and power at the slow and fast corners.
- Electromigration under RMS or peak limits, which the technology LEF does
  not give. The average current of every signal net is bounded against the
  LEF's DC limits (``make check-signal-em``): on the release build the worst
  net, ``head_entry[107]`` at 527 fF, reads 83.6 uA against 160 uA for the
  narrowest Metal1 wire, with a full charge in every cycle at 1.32 V.
- Capture in scan mode, which is not a mode of the sign-off.
