Release build, runs tile-r7 and top-r14
=======================================

Both levels were built by ``make signoff`` in a clean checkout of commit
f31156a with an empty build folder, the flows pinned at 12 threads. Two
changes since top-r13 reached the layout:

- The tile's abstract LEF gives every signal pin the gate and diffusion
  areas of its net in the tile's layout, so the top's antenna repair and
  sign-off count the tile's gates (plan, Antennas at the tile edge).
- The top's TopMetal2 straps are 16 um wide in place of 2.2 um, with their
  centres unchanged, and sign-off feeds them at their west and east ends,
  where the chip can join them (plan, Power grid).

Tile
----

tile-r7 took 27 minutes and has the DEF and Liberty views of tile-r6 byte
for byte; only its LEF is new, with antenna areas on 537 signal pins. Its
sign-off runs tile-s6 and tile-s7 (``--release``) end in SIGNOFF PASS with
the figures of tile-s5.

Top
---

The base flow took 75 minutes, 55 of them in detailed routing, against
2 h 06 for detailed routing alone at 8 threads on top-r13. The global route
repair placed the same 54 and 2 diodes as on top-r13, and detailed routing
ended with no marker and two antenna nets.

=========================================== ========== ==========
figure                                      top-r13    top-r14
=========================================== ========== ==========
setup WNS before the ECO, slow (ns)         --         +0.112
hold WNS before the ECO, fast (ns)          --         +0.005
setup / hold after the ECO (ns)             +0.108 /   +0.110 /
                                            +0.081     +0.082
hold buffers (dlygate cells), final         1,408      1,397
antenna cells, final                        --         2,556
cells in the ECO database                   --         35,246
=========================================== ========== ==========

The first ECO (f31156a) repaired 106 hold endpoints, and its five antenna
rounds took the nets over the limit from 11 to 1. That net,
``u_dispatch/net30385``, runs 427 um on Metal2 from ``place30386`` in the
first SRAM row's channel to ``u_dispatch/ctx_data[18]``'s D pin. Each round
placed a diode beside the pin, and the router joined all ten from Metal3, so
the Metal2 run stayed at ratio 341. Sign-off run top-s8 failed on that net
alone::

    FAIL  antenna      0 of 1 items passed, 170 s
            fail nets: 1 nets break an antenna rule: u_dispatch/net30385 on Metal2 at u_dispatch/ctx_data[18]$_DFF_P_/D (ratio 341.14, at most 200.00)

The ECO now puts an ``sg13g2_buf_8`` in front of a gate that the diode
rounds leave over the limit (``flow/tf_top/antenna_buffers.tcl``). Its
first version stopped because the resizer had added a number to the net
name it was given, and the step now finds the new net from the gate. On
top-s8's layout the step alone left no net over the limit. The ECO of
5b316dd, run again from the same base, ends with no antenna net, setup at
+0.110 ns and hold at +0.082 ns, and top-s9 ends in SIGNOFF PASS with 30
checks. That ECO also wrote its incremental global route's congestion
report to a file with a garbled name in the checkout's root, since no file
was given; 1a693e9 names it, and changes nothing in the layout.

Supply fed at the strap ends
----------------------------

=============================== ============ ============ ==============
run                             VDD          VSS          supply
=============================== ============ ============ ==============
top-s7, 2.2 um straps           0.286%       0.289%       whole straps
top-r13, 2.2 um straps          2.91%        2.74%        strap ends
top-r13 copy, 16 um straps      0.809%       0.786%       strap ends
top-s9, 16 um straps            0.682%       0.662%       strap ends
top-s9-mbist                    0.681%       0.661%       strap ends
=============================== ============ ============ ==============

The top-r13 rows are ``signoff run --only power,ir`` with the end feeds
(``excerpts/tf_top_ir_end_feed.txt``). With the tile's own drop added, the
combined drop at a tile's worst rail is 0.794% on VDD and 0.888% on VSS
(``check-current-top``), against 3%. The one-end current bound of the 16 um
straps is 5.4% of the technology LEF's limit.

Own checks
----------

Every own check of ``make signoff`` passed on the release build
(``excerpts/tf_top_own_checks.txt``) except two, both mended:

- ``make reports`` stopped because the size report knew no kind for the
  antenna buffer. It counts as a repair buffer now (1a693e9), and the
  target then passed.
- The strict antenna deck found no tile net over the limit and two top nets
  just over it, ``ctx_data[63]`` at 200.6 and ``g_const[1].u_sram/net29043``
  at 200.4. Both stand in ``scripts/antenna_standing.txt`` with their ratios,
  as the strict copy of the deck allows up to 220, and sign-off's antenna
  check passes them.

Flat timing meets in all six runs: setup +0.110 ns at slow in func and mbist,
hold +0.046 ns at fast, inside a tile (``excerpts/flat_timing_summary.txt``).
The hand-off views agree with flat timing within 10 ps at every port group
(``excerpts/handoff_views.txt``).

One build from one commit
-------------------------

``make signoff`` ran once more in a clean checkout of faf570b with an empty
build folder and the flows at 12 threads, from synthesis to the own checks
in one run (3 h 33 min). It built tile-r8 and top-r15:

===================== ============ =============================================
step                  time         result
===================== ============ =============================================
tile build            24 min       tile-r8
tile views            1 min        LEF with antenna areas, three Liberty views
tile sign-off         38 min       tile-s8, SIGNOFF PASS (27 checks), beside
                                   the top's build at 3 threads
top build             81 min       top-r15 base
top ECO               26 min       top-r15
top sign-off          30 min       top-s11, SIGNOFF FAIL in ``rebuilt`` alone
hand-off              4 min        views equal to ``handoff/``, byte for byte
own checks            46 min       all passed, the strict antenna deck last
===================== ============ =============================================

The layouts are those of release 1.0: tile-r8's DEF, netlist, Liberty views
and LEF, and top-r15's DEF, database and netlist at the base and after the
ECO, equal tile-r7's and top-r14's byte for byte, and both GDS files equal
them record by record apart from the dates that the stream writer sets
(``scripts/probes/gds_compare.py``). The SPEFs of both sign-off runs differ
only in their date lines. Flat timing, the views against flat timing and
the strict antenna deck give the figures of the release build.

top-s11 failed in ``rebuilt`` alone, because ``make signoff`` ran the top's
sign-off before the hand-off step, so that the ``[[rebuilt]]`` entries found
no ``build/handoff/*.lef``; the hand-off step needs that run's netlists and
SPEFs. 46a6bfb runs the top's sign-off once before the hand-off, not
counted, and once after it with ``--record``. The checkout was then brought
to 46a6bfb, whose changes to faf570b touch no input of either level's flow,
and ``SIGNOFF_FROM=handoff make signoff`` wrote the hand-off again and ran
the recorded sign-off and the own checks on the same layouts.

In that second run the hand-off, top-s12 (SIGNOFF PASS, 31 checks) and 16
of the 17 own checks passed. The strict antenna deck's results of the first
run were reused by its make target, since the GDS files had not changed.
The new ``check-signal-em-selftest`` failed: its log was the file to which
``make signoff`` writes the step's own output, so the self-test read a log
that was being overwritten. 75335cf gives the check's logs a folder of
their own, and both targets then passed by hand on the same build.
``signoff run --release`` on the same layouts at 46a6bfb ends in SIGNOFF
PASS on both levels: tile-s9 with 28 checks and top-s13 with 32, ``rebuilt``
and ``record`` among them.
