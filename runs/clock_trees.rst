Clock trees of release 1.1
==========================

Release 1.0 spent 11.6 mW of a tile's 31.6 mW and 24.3 mW of the top's own
60.8 mW in its clock trees (``excerpts/power_release_1_0.txt``). Left to
infer its buffers, the tree builder had taken sg13g2_buf_16 at every level
of both trees and padded the branches with dummy loads. Its log gives the
cause in two lines:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.

The plan derives the buffers from the loads (plan, Clock tree). We judged
each setting at the CTS stage, on copies of the release placements
(tile-r8 and the top-r15 base), with ``scripts/clock/cts_try.sh``. It
builds the tree with the flow's own hooks, hold repair included, and
``scripts/clock/tree_metrics.sh`` then gives the tree's cells, the
insertion delay and spread of the register clock arrivals at each corner,
the worst clock pin slew at the typical corner, and the power of the tree
and the clock gates at the typical corner. The power uses the release 1.0
workload's activity where the net names match, and the top's fitted wire
values at both levels.

The estimate was set against sign-off on the release trees:

================ ============== ============== ==================
level            estimate (mW)  sign-off (mW)  slew est./s.o. (ps)
================ ============== ============== ==================
tf_tile          11.99          11.64          97 / 80
tf_top           24.35          24.27          137 / 85
================ ============== ============== ==================

Every try is in ``excerpts/clock_trees_tries.txt``. These decided the
settings:

============ ======== ========= ========= ======= ======= =========
try          latency  spread    slew      clock   hold    setup at
             slow     slow/fast typ (ps)  (mW)    buffers CTS (ns)
             (ns)     (ns)
============ ======== ========= ========= ======= ======= =========
tile base    2.152    0.37/0.15  97       11.99   334     +0.06
tile tB      1.938    0.38/0.17  112      5.42    236     +0.11
tile tE1     1.940    0.41/0.18  140      4.48    262     +0.11
tile tZ      2.149    0.49/0.21  140      4.28    331     +0.12
top base     4.083    2.88/1.34  137      24.35   266     +0.06
top pA       4.672    3.14/1.33  374      11.31   299     -0.22
top pO       3.483    3.09/1.33  141      11.59   302     +0.08
============ ======== ========= ========= ======= ======= =========

In the tile, the leaf buffer and the dummy loads decide most of it. Going
from sg13g2_buf_16 to sg13g2_buf_4 leaves (tA, tB) halved the clock power.
sg13g2_buf_2 leaves (tC) saved another 0.6 mW, and leaving out the dummy
loads (tD, tE) 0.4 mW and 660 cells. An sg13g2_buf_4 trunk (tF, tZ) saved
0.2 mW more, but made the tree 0.21 ns longer at the slow corner and took
69 more hold buffers, so the trunk stays on the sg13g2_buf_8 that the
builder picks from the list (tE1). A trunk of sg13g2_buf_4 throughout (tI)
read 203 ps of clock slew, and 500 um between trunk buffers (tH) gave
clock nets of up to 16 loads. Two clustering levels and balanced levels
(tE, tK) changed nothing.

At the top the tile's settings (pA) gave 23 clock nets of 16 to 32 loads,
over the fanout limit of 8, on the first net of short gated branches, and
leaves of registers along a row up to 760 um wide at 374 ps of slew. Closer
trunk buffers (pC, pD) made the tree 1.1 to 1.7 ns longer. We split the
nets over eight loads into groups of eight behind a new buffer (pZ onward),
and size up the driver of a clock net whose sinks read over 0.15 ns at the
slow corner (pS onward). Wire repeaters are kept off sg13g2_buf_16. Of the
trunk spacings and wire limits tried, an sg13g2_buf_8 trunk every 500 um
with 500 um clock wires (pO) gave the shortest tree and met setup at the
tree stage. Its worst slew, 141 ps at a tile's clock pin of 0.11 pF, is
on a long wire that sizing cannot mend, so a sink that is still over the
bar gets an sg13g2_buf_8 of its own beside it. On pO's database that put
three buffers in and brought the worst slew to 103 ps for 11.6 mW.

Not checked at the tree stage: routing, extracted parasitics, the ECO's
repairs, and the tile's new views in the top, since the top's tries used
the release 1.0 tile views and lead.

Result
------

``make signoff`` in a clean checkout of 65f4710, with an empty build folder
and the flows at 12 threads, built tile-r9 and top-r16 with these settings.
Its log reads ``Tile lead 1.553 ns (tile latency 1.553 ns slow, 0.687 ns
fast)``, against the 1.9 ns that release 1.0 had set by hand. The tile's
placement is byte for byte that of tile-r8, so the tree alone changed it.

================================ ============ ============ ============
figure                           1.0          estimate     sign-off
                                 (tile-s8,    at CTS       (tile-s10,
                                 top-s12)                  top-s14)
================================ ============ ============ ============
tile clock power (mW)            11.64        4.48         4.16
tile power (mW)                  31.59                     23.83
tile clock latency, slow (ns)    2.029                     1.737
tile clock slew, typical (ps)    80           140          136
tile hold buffers                468          262          293
top clock power (mW)             24.27        11.63        11.70
top power (mW)                   187.19                    143.47
top clock slew, typical (ps)     85           114          106
top register skew, slow (ns)     1.343                     2.607
top port skew, slow (ns)         0.442                     0.602
top hold buffers (on SRAM pins)  1,397 (10)   454          1,876 (370)
================================ ============ ============ ============

The power targets are met at both levels: the tile at 23.83 mW with 4.16 mW
in the clock, the top at 143.47 mW with 11.70 mW in its own clock, 0.30 mW
under the bar of 12.0 mW. ``make report-power`` gives the classes
(``excerpts/power_tile_r9_top_r16.txt``). At the top, 184 cells of the tree
are repair buffers on long clock wires (``wire``, ``max_length``) that take
3.2 mW, and the slew sizing left 1,041 sg13g2_buf_8 in the tree.

tile-s10 ends in SIGNOFF PASS. top-s14 fails in ``clocks`` on port skew,
besides ``rebuilt``, which compares the committed views of release 1.0:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk 0.60168 ns (at most 0.5),
   u_road_in/word[127]$_DFF_P_/CLK at 2.733, mean 3.334;
   64 of 274 port registers over

The top's port registers are the 128 road input words, on ungated leaves
near the clock's entry at the north edge, and the 128 track output words,
behind the output clock gate. In top-r16 the words come 0.4 to 0.6 ns
before the mean and the output gate's clock pin about 0.5 ns before it,
while its registers come 0.3 to 0.4 ns after. The slew sizing made many
leaves faster without balancing them against the rest, which is the likely
cause. Delaying the early word leaves by one delay cell each in the ECO was
tried on a copy of the routed database: it brought the words within
0.4 ns but lifted the mean, which left the output gate's clock pin 0.55 ns
early, so that change was not taken. The fix has to balance the tree at
the CTS stage, with the gate and the word leaves in one step (Port
registers, below, gives the fix).

A second attempt was made in the ECO at d6431f8, run from the ECO stage
(``SIGNOFF_FROM=top_eco``) on the same base of top-r16. It sized up two
steps each buffer behind a clock gate on a port path, so that the track
output words come closer to their gate, and then gave each leaf of port
registers more than 0.48 ns early one delay cell. On a copy of top-r16 with
sign-off's parasitics that predicted 0.475 ns. Sign-off run top-s15 read:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk 0.51034 ns (at most 0.5),
   u_road_in/word[13]$_DFF_P_/CLK at 2.82, mean 3.331;
   7 of 274 port registers over

The port skew improved from 0.602 to 0.510 ns but still misses, because
sign-off's mean came 0.04 ns later than the prediction. The 123 larger
buffers behind the output gate took the top's clock power from 11.70 to
12.13 mW, over the target of 12.0 mW, and setup fell from +0.164 to +0.097
ns. Hold is +0.067 ns and the hold buffers 1,882 (372 on SRAM pins). The
ECO was therefore taken back, so that the repository's ECO is the one that
built top-r16 and met the power targets. Both attempts balanced the port registers against their own mean; sign-off
measures them against the mean of all flops, and the branch behind the
output gate bounds how close the gate and its words can come to it (Port
registers, below).

Port skew was not among the figures by which the tries were judged.
``tree_metrics.sh`` now gives it (the port registers' mean clock arrival
less the earliest one, at each corner), and ``excerpts/clock_trees_tries.txt``
was written again with it. At the tree stage it reads 0.601 ns on release
1.0's tree, which ended at 0.442 ns in sign-off, and 0.602 ns on pO, whose
settings ended at 0.602 ns in top-s14, so the estimate at the tree stage
does not rank trees by the sign-off figure. Every other top try reads more
(0.65 to 1.26 ns). Those figures count from the port registers' own mean;
``tree_metrics.sh`` now also gives them from the mean of all flops, which
is sign-off's reference (``port_skew_flops_*``, Port registers, below).

The 370 hold buffers on SRAM pins show that the SRAM lead of 1.2 ns no
longer covers the macros' input hold with the new tree, and it has to be
derived again from the new arrivals. The top's register skew is 2.6 ns at
the slow corner against 1.3 ns in release 1.0. Flat timing on tile-r9 and
top-r16 meets: func setup +0.164 ns and hold +0.034 ns at the slow corner,
hold +0.040 ns at the fast one, in func, shift and mbist alike, and the
select loop keeps +2.963 ns in every tile.

The tile's views still read more slack at its pins than flat timing, which
derates the tile's own tree by 5% (``make view-compare``,
``excerpts/view_compare_r16.txt``). With the shorter tree the worst setup
difference falls from 0.455 to 0.319 ns at the slow corner. The worst hold
difference rises from 0.171 to 0.323 ns at the slow corner and from 0.073
to 0.094 ns at the fast one, on ``scan_in[0]``, and flat timing, which is
the bar, meets hold there.

The kit's stricter antenna deck finds tile-r9 clean. On the top it ran on
top-s15's layout only (the second ECO of top-r16), where ``road_dout[40]``
reads 202.2 and ``net36831`` 201.3 against 200, so the 10% margin at global
route did not clear the deck (it never applied to the kit's cumulative
limits: ``signoff.rst``, Antenna margin). ``make reports`` stopped on that layout
because the size report did not know the new clock cells
(``clkfanout_*``, ``clkslew_*``), which ``cell_kinds.py`` now counts in the
clock tree.

Not run on top-r16 itself: the strict antenna deck on the top (stopped), the
hand-off check, the chi-square latency self-test, ``make reports``, and the
power report's self-test within ``make signoff``. The ECO's diode rounds
did not run, since check_antennas found no violation after routing, so the
fix of their report name is not yet exercised.

Port registers
--------------

Sign-off's port skew check holds each register on a port path within
0.5 ns of the mean clock arrival of all the top's 5,122 flops, the mean
from which the port budgets count, at every corner. The 274 port registers
are the 128 road input words, the 128 track output words, the output clock
gate and the two gates of the merge's centre stage (their enables come
from ``track_ready``), and the control, BIST and scan tail registers on
port paths. The flow finds 278 of them (``port_clock_registers`` in
``flow/tf_top/port_clocks.tcl``, which counts all eight scan tails).

The build of this work: the tile's build steps of ``make signoff`` at
e3bff20 gave tile-r11 (lead file 1.5532 / 0.6866 ns as tile-r9's;
tile-s11, SIGNOFF PASS), and the top's build steps at 5366206 gave
top-r18, all at 12 threads. Its placement is that of e3bff20, since
5366206 changes only the tree stage and the ECO.

The tree is judged before timing repair on the builder's snapshot of
top-r18 (``CTS_SNAPSHOTS = 1``) with ``scripts/clock/port_try.sh``, which
runs the tree steps (``flow/tf_top/clock_tree.tcl``) and
``tree_metrics.sh``. With the builder's branch, the output gate's clock
pin comes 0.95 to 0.97 ns before its words at the slow corner, late derate
included, and ``tree_metrics.sh`` reads 0.642 ns of port skew against the
port registers' own mean (0.602 ns at sign-off on top-r16). The branch
behind the gate is built again, and the tries of its shape read, from the
gate's clock pin to its words:

================================================== =============
branch behind the output gate                      gate to words
                                                   (ns, slow)
================================================== =============
builder's                                          0.95 to 0.97
two sg13g2_buf_16 at the gate, sg13g2_buf_8 leaves 1.04
sg13g2_buf_16 beside the gate, then two
sg13g2_buf_16 over eight leaves each (taken)       0.77
the same with four sg13g2_buf_16 over four leaves  0.75
two sg13g2_buf_8 at the gate, no buffer beside it  1.02
leaves of four registers instead of eight          no gain
================================================== =============

The gate, sg13g2_slgcp_1, takes 0.26 ns to drive one sg13g2_buf_16 beside
it and 0.54 ns to drive two placed at their leaves' centre, and each
buffer level takes 0.17 ns, so the three levels that the fanout limit of 8
needs for 128 registers leave about 0.77 ns.

5366206 then balanced the port registers at the tree stage against their
own mean with placement estimates, within 0.40 ns: 84 delay cells, and
-0.417 / +0.377 ns about that mean at the end of the tree stage. top-r18
was routed with them, and its ECO put in five more. Sign-off read:

.. code-block:: text

   top-s19  port_skew/func/slow_1p08V_125C/clk: 0.68748 ns (at most 0.5),
            u_track_merge/track_data[61]$_DFF_P_/CLK at 4.024, mean 3.337;
            128 of 274 port registers over

The mean is that of all flops: the ECO's extraction gives 3.503 ns with
the late derate, 3.336 ns without, against sign-off's 3.337 ns. Against
it the road input words lay at -0.02 to +0.25 ns, the gates at -0.03 ns
and the track output words at +0.69 to +0.72 ns, since the tree stage's
rounds had put two delay cells ahead of the output gate while the track
output words pulled the port registers' own mean late. 65c5ce9 makes the
ECO hold the port registers to the mean of all flops on its extracted
wires: a delay cell of the tree stage ahead of a late port register comes
out where that most lowers the largest distance from the mean behind it,
and a port register more than 0.40 ns early gets delay cells. On a copy of
top-r18 the two delay cells ahead of the output gate came out, which put
the gate at -0.37 ns and the track output words at +0.40 to +0.42 ns,
late derate included, and no register was early. The ECO's setup repair
is held to sizing and pin swaps there, since its buffer moves stopped on
the global route of ``u_cfg/_010_`` (RSZ-0074) once no new net put the
resizer on wire load models; its result on top-r18 is the one it gave
before. Sign-off on that ECO (``excerpts/tf_top_signoff_s21.txt``):

.. code-block:: text

   top-s21  port_skew/func/slow_1p08V_125C/clk: 0.43306 ns (at most 0.5),
            u_track_merge/track_data[61]$_DFF_P_/CLK at 3.762, mean 3.329;
            0 of 274 port registers over
            port_skew typical 0.26356 ns, fast 0.16351 ns; mbist as func
            setup +0.117 ns, hold +0.128 ns (slow), +0.077 ns (fast)

The words lie 0.433 ns after the mean and the gate about 0.35 ns before
it, so about 0.07 ns of the bar is left at the slow corner; the extraction
at the ECO read 0.399 ns without the derate. The tree stage still balances
against the port registers' own mean, which draws the early road input
words up, and the ECO settles the rest; a tree stage that aimed at the
mean of all flops was not tried.
