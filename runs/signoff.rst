Sign-off runs
=============

Each run is a whole ``signoff run`` with ``--record`` unless it says
otherwise. The summary lines of the passing tile run are in
``excerpts/tf_tile_signoff_s4.txt``, and those of top-s3, top-s4 and top-s5 in ``excerpts/tf_top_signoff_s3.txt``
and the two files after it.

============ ======== ====================== =========== ============================================
run          level    layout, RTL            verdict     failed checks
============ ======== ====================== =========== ============================================
tile-s1      tf_tile  tile-r4                FAIL        netlist unreadable (tie cell and net of one
                                                         name), setup -0.135 ns, slew, port buffers
tile-s2      tf_tile  tile-r5                FAIL        gatesim (dispatch assertion in scan mode),
                                                         structure (constant track bits), stale rows
tile-s3      tf_tile  tile-r5                PASS        none
tile-s4      tf_tile  tile-r5, RTL 4f0873a   PASS        none
top-s1       tf_top   top-r9, RTL 30b8b3c    FAIL        slack, electrical, clocks, equiv, rtl, gatesim,
                                                         structure, crossings; drc not finished
top-v1       tf_top   top-r9, RTL 4f0873a    (partial)   structure, crossings and gatesim pass; equiv
                                                         and rtl fail as in top-s1
top-mbist    tf_top   top-r9                 (partial)   power and ir only, with the MBIST run
top-v2       tf_top   top-r10                (partial)   slack, electrical, clocks
top-s3       tf_top   top-r10, RTL 4f0873a   OPEN        slack, electrical, clocks, drc (NW.b1), all
                                                         four in ``signoff/pending``
top-s4       tf_top   top-r12, RTL 4f0873a   FAIL        antenna (2 nets), electrical (clock fanout),
                                                         and the stale pending rows of top-s3
top-s5       tf_top   top-r12 ECO,           PASS        none
                      RTL 4f0873a
============ ======== ====================== =========== ============================================

Top-s1 timed the top by the tile's Liberty views, so its slack leaves out
paths inside the tiles, and ``make flat-timing`` fills that in. Its worst
setup paths are scan links from a lockup latch to the next tile's
``scan_in``, which the tile's view times in func mode too, and the road
buffer head to the constant address registers (-0.395 ns). The hold misses
are scan inputs in the dispatch, within 0.14 ns, left by detailed routing
after the tree's hold repair.

The MBIST run (``-D activity=-mbist -D workload=test=modes -D
window_start=march_start_ns -D window_end=march_end_ns --only power,ir``)
counts activity over the march test only, 4,171 to 46,832 ns. It gives
100.9 mW, 71.1 mW of it in the thirteen macros, and 0.29% of static drop.
The tile's sign-off run was in progress then, so the tiles' share is an
estimate from their views.

Top-s2 was a second whole run on top-r9 after commit 4f0873a. Every check
but drc reported: gatesim, structure, crossings and lvs passed, and slack,
electrical, clocks, equiv and rtl failed as in top-s1. Two DRC decks
(wells, active and gate rules, and the latch-up rules LU.c and LU.c1) were
still running after five hours and the run was stopped, so it has no
verdict and no record.

Top-v2 ran slack, electrical, clocks, equiv, rtl, structure, crossings,
routing and antenna on the layout of top-r10 (commit 77c6831). Equiv and
rtl pass, since the scan segments now follow the tail flops. Setup misses
by 1.002 ns on the six links from a chain's last lockup latch to its tail
flop, hold by 0.255 ns (slow) and 0.094 ns (fast) at scan inputs of the
track merge, one SRAM ``A_DIN`` pin has 0.712 ns of slew, and ten register
clock pins in the road input block have 328 ps.

Top-s3 is the first whole run of the top that reached its verdict,
SIGNOFF OPEN with 26 checks passed, on the layout of top-r10 at commit
0e5b1c1. From that commit the top's configuration leaves out the kit's extra
DRC rules, as a release of a design over 10,000 cells does, since two of
their decks ran over five hours in top-s2. The main decks took about 15
minutes and the whole run 27 (``-j 8``). Slack, electrical and clocks fail
as in top-v2. DRC finds 1,040 markers of rule NW.b1 along the lower edge of
the four road buffer macros, where the standard cell row below keeps its
n-well 1.79 um from the macro's::

    fail rule/NW.b1: 1040 of '5.1.NW.b1 : Min. PWell width between NWell
    regions (different net) is 1.8 um' at (4615.31, 1021.88) in tf_top, ...

The row under those macros holds fill cells only (and three clock buffers),
so the fix is to cut it (``flow/tf_top/macros.tcl``, halo 2.5 um in y).
LVS matches with the tiles and SRAMs as checked black boxes, IR drop is
0.29%, and power 185.3 mW with the workload.

Top-s4 is the whole run on top-r12 at commit 07ba674, with the pending list
of top-s3. Setup (+0.019 ns), hold (+0.124 ns slow, +0.015 ns fast), clock
slew (139 ps at the typical corner), the SRAM pin slews and DRC all pass,
so slack, clocks and drc fail only on their stale pending rows, which were
then removed. Two nets break the antenna ratio after the flow's last diode
round, and four clock buffers at the roots of the track merge's ``out_clk``
branches drive 16 sinks::

    fail nets: 2 nets break an antenna rule: net6974 on Metal2 at
    u_road_in/word[78]$_DFF_P_/D (ratio 235.99, at most 200.00),
    net36994 on Metal3 at g_const[5].u_sram/_545_/A (ratio 385.82, ...)
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst
    clkbuf_1_0_0_u_track_merge/g_stage[0].u_stage/out_clk/X 16 (at most 8)

LVS compares 745,841 instances and 34,928 nets with no fault, IR drop is
0.29%, and power is 186.6 mW with the workload.

Top-s5 is the whole run on the ECO variant of top-r12 (``make top-eco``),
which split the four clock nets and mended the two antenna nets. It ends in
SIGNOFF PASS with 30 checks passed and none pending::

    SIGNOFF PASS tf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================================== ========== ==========
figure                              top-s4     top-s5
=================================== ========== ==========
setup WNS, slow (ns)                +0.019     +0.003
hold WNS, slow / fast (ns)          +0.124 /   +0.156 /
                                    +0.015     +0.046
worst clock slew, typical (ps)      139        139
worst fanout                        16         6
antenna nets over the ratio         2          0
DRC markers (main decks)            0          0
power, workload (mW)                186.6      186.6
static IR drop                      0.29%      0.29%
=================================== ========== ==========

The kit's extra DRC rules were not run on the top (see top-s3), the decks
hold the tiles and SRAMs as black boxes, density was not checked, and the
antenna check cannot judge the tile inputs, whose LEF has no gate area.

Tile-s5, top-s6 and top-s7: both levels from one tree
-----------------------------------------------------

Tile-s5 is the whole run on tile-r6, which reproduces tile-r5 byte for byte,
and ends in SIGNOFF PASS with 27 checks as tile-s4 did. Its mutant draw now
kills 29 of 30 (``excerpts/tf_tile_signoff_s5.txt``).

Top-s6 is the whole run on top-r13 after its first ECO. It was stopped by
its process id after the checks below, because the layout had lost the
drivers of its eight ``scan_out`` ports::

    fail undriven: 8 undriven nets and pins not listed under [[allow]] what = "undriven": scan_out[0], ...
    fail slew/func/typ_1p20V_25C: 156.52 ps (at most 150), u_mbist/start$_DFF_PN0_/CLK; 1 of 5138 pins over

The tree's second move had removed every repeater named ``wire*`` that drove
nothing but a port, which took the last repeater before each ``scan_out``.
The move now removes only the repeaters of chains that a pin has left, and
the ECO joins a driverless ``scan_out`` port to its segment buffer again. A
register that the tree left on a trunk net with 190 ps of clock slew at the
slow corner is moved to a leaf in the ECO. Moving all nine registers on
trunk nets instead broke hold by 0.23 ns on their new leaves' neighbours, so
only those over 150 ps at the slow corner move.

Top-s7 is the whole run on top-r13 after the ECO of commit 56feaaf and ends
in SIGNOFF PASS with 30 checks (``excerpts/tf_top_signoff_s7.txt``)::

    SIGNOFF PASS tf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================================== ========== ==========
figure                              top-s5     top-s7
=================================== ========== ==========
setup WNS, slow (ns)                +0.003     +0.108
hold WNS, slow / fast (ns)          +0.156 /   +0.167 /
                                    +0.046     +0.081
worst clock slew, typical (ps)      139        91
port skew (ns)                      --         0.444
DRC markers (main decks)            0          0
LVS                                 match      match
power, workload (mW)                186.6      187.2
static IR drop                      0.29%      0.29%
placed cells                        33,908     35,181
mutants, all / control              26/30,     26/30,
                                    19/20      19/20
=================================== ========== ==========

The MBIST variant (``power`` and ``ir`` with the ``modes`` run's march
window) on the same layout is run top-s7-mbist. The kit's extra DRC rules
were again left out at the top, density was not checked, and sign-off's
antenna check still cannot judge the tile inputs, which the strict deck
covers (``make antenna-strict``).

Release build and release 1.0
-----------------------------

``make signoff`` ran in a clean checkout at f31156a with an empty build
folder and the flows at 12 threads. It built tile-r7 (the DEF and views of
tile-r6, byte for byte) and top-r14, whose TopMetal2 straps are 16 um wide
and whose tile LEF carries antenna areas. Sign-off run top-s8 then failed on
one antenna net alone, so the ECO stage was given antenna buffers and run
again from the same base at 5b316dd (``make signoff`` with
``SIGNOFF_FROM=top_eco``), followed by the later steps. No input of the
tile's flow or of the top's base flow changed between those commits.

============ ======== ====================== =========== ============================================
run          level    layout                 verdict     failed checks
============ ======== ====================== =========== ============================================
tile-s6      tf_tile  tile-r7                PASS        none (27 checks)
top-s8       tf_top   top-r14, ECO f31156a   FAIL        antenna: ``u_dispatch/net30385``, ratio
                                                         341 on Metal2 against 200
top-s9       tf_top   top-r14, ECO 5b316dd   PASS        none (30 checks)
top-s9-mbist tf_top   top-r14, ECO 5b316dd   (partial)   power and ir only, with the MBIST run
tile-s7      tf_tile  tile-r7                PASS        none, ``--release`` (28 checks)
top-s10      tf_top   top-r14, ECO 5b316dd   PASS        none, ``--release`` (32 checks)
============ ======== ====================== =========== ============================================

The release runs were made at 6d24f1c, which adds the hand-off views, their
``[[rebuilt]]`` entries and the record of tile-s6 and top-s9, each with
its own ``--out`` folder. A release run may not write the record, so
``runs/signoff.csv`` holds tile-s6's and top-s9's figures. The summaries are
in ``excerpts/tf_tile_signoff_s6.txt``, ``tf_top_signoff_s8.txt``,
``tf_top_signoff_s9.txt``, ``tf_tile_signoff_s7_release.txt`` and
``tf_top_signoff_s10_release.txt``.

=================================== ========== ========== ==========
figure                              top-s7     top-s9     top-s9-mbist
=================================== ========== ========== ==========
setup WNS, slow (ns)                +0.108     +0.110
hold WNS, slow / fast (ns)          +0.167 /   +0.186 /
                                    +0.081     +0.082
worst clock slew, typical (ps)      91         85
port skew (ns)                      0.444      0.442
DRC markers (main decks)            0          0
LVS                                 match      match
power (mW)                          187.2      187.2      229.1
static IR drop                      0.29%      0.68%      0.68%
supply in the drop analysis         whole      strap      strap
                                    straps     ends       ends
placed cells                        35,181     35,229
=================================== ========== ========== ==========

The drop of top-s9 is higher than top-s7's because sign-off now feeds the
supply at the ends of the straps, where the chip can join them. Fed the
same way, top-r13's 2.2 um straps read 2.91% (``excerpts/tf_top_ir_end_feed.txt``).

One build from one commit
-------------------------

``make signoff`` ran in a clean checkout of faf570b with an empty build
folder, from synthesis to the own checks, and built tile-r8 and top-r15,
which equal the release build's layouts (``release_build.rst``). Its top
run came before the hand-off step and failed in ``rebuilt`` alone; at
46a6bfb, which orders the steps, ``SIGNOFF_FROM=handoff make signoff``
wrote the hand-off again and made the recorded top run on the same layouts.

============ ======== ====================== =========== ============================================
run          level    layout                 verdict     failed checks
============ ======== ====================== =========== ============================================
tile-s8      tf_tile  tile-r8                PASS        none (27 checks)
top-s11      tf_top   top-r15                FAIL        rebuilt: no ``build/handoff/*.lef`` yet
top-s12      tf_top   top-r15                PASS        none (31 checks, rebuilt among them)
tile-s9      tf_tile  tile-r8                PASS        none, ``--release`` (28 checks)
top-s13      tf_top   top-r15                PASS        none, ``--release`` (32 checks)
============ ======== ====================== =========== ============================================

The figures of tile-s8, top-s11 and top-s12 equal those of tile-s6 and
top-s9, and
``runs/signoff.csv``, which the three runs wrote again, is unchanged. The
summaries are in ``excerpts/tf_tile_signoff_s8.txt``,
``tf_top_signoff_s11.txt`` and ``tf_top_signoff_s12.txt``. The release runs
tile-s9 and top-s13 were made at 46a6bfb in the same checkout, each with
its own ``--out``, and compared their figures with the record
(``tf_tile_signoff_s9_release.txt``, ``tf_top_signoff_s13_release.txt``).

Release 1.1 development build
-----------------------------

``make signoff`` ran in a clean checkout of 65f4710 with an empty build
folder, the flows at 12 threads, and built tile-r9 and top-r16 with the
clock trees of ``clock_trees.rst``. The views' inputs came from a
parasitics-only run of the top (``--only parasitics``, in
``build/signoff_views``), so no run printed an expected failure. The run
was stopped during the own checks, once top-s14 had failed on port skew.

============== ======== ====================== =========== ============================================
run            level    layout                 verdict     failed checks
============== ======== ====================== =========== ============================================
tile-s10       tf_tile  tile-r9                PASS        none (27 checks)
top-s14        tf_top   top-r16                FAIL        clocks: port skew 0.602 ns against 0.5 at
                                                           the slow corner (func, mbist); rebuilt
top-s14-mbist  tf_top   top-r16                (partial)   power and ir only, with the MBIST run
top-s15        tf_top   top-r16, ECO d6431f8   FAIL        clocks: port skew 0.510 ns against 0.5 at
                                                           the slow corner (func, mbist); rebuilt
============== ======== ====================== =========== ============================================

tile-s10 and top-s14 wrote ``runs/signoff.csv`` with their figures: tile
23.83 mW, setup +0.347 ns, hold +0.027 ns; top 143.47 mW, setup +0.164 ns,
hold +0.076 ns. top-s14-mbist reads 186.75 mW with the MBIST run (229.1 mW
in release 1.0). ``handoff-manifest`` then refused to sign the views, as it
must after a failed run. The summaries are in
``excerpts/tf_tile_signoff_s10.txt`` and ``tf_top_signoff_s14.txt``.

top-s15 judged a second ECO of top-r16 (``SIGNOFF_FROM=top_eco`` at
d6431f8), which balanced the port registers' clocks. It read 143.90 mW,
12.13 mW of it in the clock, setup +0.098 ns and hold +0.067 ns, and still
missed port skew at 0.510 ns. The ECO was reverted, and ``runs/signoff.csv``
keeps top-s14's figures (``excerpts/tf_top_signoff_s15.txt``,
``clock_trees.rst``).

Crossings on the current layout
-------------------------------

The top's crossing entry for the tiles' track words named the bus
``g_tile[*].u_tile.trk_data``, which sign-off reads as all 128 bits of
each tile, taken as scheme ``other`` on the reason alone. Its reason holds
only for bits 110 to 124, which the tile ties to zero, so the entry now
names those 15 bits, as the tile's ``[[allow]]`` does. The other entries of
both levels were read against their reasons: the two reset entries name
``rst_n`` alone, and ``g_link*.u_lockup.u_cell`` matches the 16 lockup
latches that its reason describes (structure: 16 listed latches).

The flow's build steps of ``make signoff`` (tile build and views, top
build and ECO), run in a clean checkout of d4443ff with an empty build
folder and the flows at 12 threads, built tile-r10 and top-r17, the layout
that main builds now, in 4 h 10 min. The tile's lead file reads 1.553 and
0.687 ns, as tile-r9's did, and the top's ECO reads +0.164 ns of setup at
the slow corner. The tile's three Liberty views give a clock arc to every
bit of ``trk_data`` but 110 to 124.

============== ======== ========================== =========== ============================================
run            level    layout                     verdict     failed checks
============== ======== ========================== =========== ============================================
top-s16        tf_top   top-r17, global route      (partial)   none; structure and crossings only
top-s17        tf_top   top-r17 ECO                (partial)   none; structure and crossings only
top-s18        tf_top   top-r17 ECO                FAIL        clocks: port skew 0.602 ns against 0.5 at
                                                               the slow corner (func, mbist); parasitics,
                                                               slack and clocks only
============== ======== ========================== =========== ============================================

top-s16 read the global-routed database (``5_1_grt.odb``), with the
configuration of 0044510 and that database in ``[files]``, while detailed
routing ran. Both checks pass: no unlisted crossing and no unclocked
register in func or mbist, and the narrowed entry takes 120 crossings,
the 15 bits of each of the four tiles into the two registers of the track
merge's first stage that hold them (``out_data`` and ``skid_data``). The
shift-mode entry for ``rst_n`` takes no crossing, since sign-off searches
shift mode only for its chains (``excerpts/tf_top_crossings_s16.txt``).

top-s17 ran the same two checks with the configuration as committed, on
the final database of top-r17's ECO. Its items and its crossing table
equal top-s16's (``excerpts/tf_top_crossings_s17.txt``), so no bit of a
tile's track word is reported and nothing is left to mend or to list in
``signoff/pending``. No whole sign-off run was made on top-r17.

top-s18 (``--only parasitics,slack,clocks``) read top-r17 as top-s14 read
top-r16: setup +0.164 ns, hold +0.076 ns, and port skew 0.602 ns at the
slow corner in func and mbist, ``u_road_in/word[127]`` at 2.733 ns against
a mean of 3.334 ns, 64 of 274 port registers over. The layout that main
builds therefore still fails the top's sign-off on port skew, as the
README's release 1.1 section says (``excerpts/tf_top_signoff_s18.txt``).

Port skew on the current layout
-------------------------------

The build steps of ``make signoff`` ran in a clean checkout, with an empty
build folder and 12 threads: the tile's at e3bff20 (tile-r11), the top's
synthesis to placement at e3bff20 and its tree stage to GDS at 5366206,
which changes only the tree stage and the ECO (top-r18). The tree and the
ECO are described in ``clock_trees.rst``, Port registers.

============== ======== ========================== =========== ============================================
run            level    layout                     verdict     failed checks
============== ======== ========================== =========== ============================================
tile-s11       tf_tile  tile-r11                   PASS        none (27 checks)
top-s19        tf_top   top-r18 ECO (5366206)      FAIL        clocks: port skew 0.687 ns against 0.5 at
                                                               the slow corner (func, mbist); parasitics
                                                               and clocks only
top-s20        tf_top   top-r18 ECO (5366206)      FAIL        clocks (as top-s19), rebuilt (the committed
                                                               views are release 1.0's); 29 passed
top-s21        tf_top   copy of top-r18, ECO of    (partial)   none; parasitics, clocks, slack, electrical
                        65c5ce9                                and antenna only
top-s22        tf_top   top-r18, ECO of 65c5ce9    OPEN        rebuilt, listed in ``signoff/pending``;
                                                               30 passed
============== ======== ========================== =========== ============================================

top-s19 and top-s20 read the track output words 0.687 ns after the mean
of all flops (``u_track_merge/track_data[61]`` at 4.024 ns against 3.337
ns), with every other check of top-s20 passing but ``rebuilt``: setup
+0.117 ns, hold +0.099 ns, 143.54 mW (``excerpts/tf_top_signoff_s19.txt``,
``excerpts/tf_top_signoff_s20.txt``). top-s21 ran on a copy of top-r18 in
a second build folder, with the ECO of 65c5ce9 made from top-r18's routed
database: port skew 0.433 ns at the slow corner, 0.264 ns typical and
0.164 ns fast, in func and mbist alike, setup +0.117 ns, hold +0.077 ns at
the fast corner (``excerpts/tf_top_signoff_s21.txt``). ``rebuilt`` fails
while ``handoff/`` holds release 1.0's views, and is listed in
``signoff/pending`` until release 1.1.

top-s22 is the recorded run of ``SIGNOFF_FROM=top_eco make signoff`` at
268abf8 on top-r18: the ECO of 65c5ce9 ran again there and gave the DEF and
netlist that top-s21 read, byte for byte. It ends in SIGNOFF OPEN with 30
checks passed and ``rebuilt`` open: port skew 0.433 ns, setup +0.117 ns,
hold +0.077 ns (fast), clock slew 111 ps, 143.54 mW with 11.76 mW in the
top's clock (``excerpts/tf_top_signoff_s22.txt``). The steps of that
``make signoff`` before the ECO were skipped, the tile's sign-off among
them (tile-s11 had judged tile-r11). Of its 24 steps from the ECO on, 22
passed: the hand-off views and manifest, the scan, reset, current, signal
EM and layout checks, flat timing (func setup +0.117 ns, hold +0.189 ns
slow and +0.060 ns fast, met in every mode), the views' comparison, the
hand-off check, the chi-square latency and power report self-tests, and the
strict antenna deck on the tile. Two failed:

- ``reports``: the size report knew no kind for the 307 port clock cells
  (``portclk_*``, ``eco_portclk_delay_*``). 1cc5736 counts them in the
  clock tree, and ``make reports`` then passed on the same build, with
  143.541 mW and 11.757 mW of top clock in 1,515 tree cells and 30 gates.
- ``antenna_strict_top``: the kit's stricter antenna deck finds five top
  nets over 200 without a standing entry, ``ctx_data[284]`` 200.6,
  ``u_dispatch/net30707`` 200.5, ``const_dout[464]`` 200.5,
  ``u_road_in/net38727`` 200.3 and ``net33864`` 200.1. Sign-off's antenna
  check passes. The item was open before (README, Status).

Antenna margin
--------------

On top-r18 with the ECO of 65c5ce9 (the run of top-s22) the kit's stricter
antenna deck found five top nets over 200, which sign-off's antenna check
and ``check_antennas`` pass. ``check_antennas -net -verbose`` on that
database read them lower than the deck, at the layer the deck names:

========================== ============ ==============================
net                        strict deck  ``check_antennas``, cumulative
========================== ============ ==============================
``ctx_data[284]``          200.6        196.74 (Metal2)
``u_dispatch/net30707``    200.5        199.53 (Metal4)
``const_dout[464]``        200.5        199.76 (Metal3)
``u_road_in/net38727``     200.3        199.31 (Metal2)
``net33864``               200.1        199.53 (Metal4)
========================== ============ ==============================

The gate areas are not the difference: each input pin's ``ANTENNAGATEAREA``
in the cells' LEF equals the area of poly over Activ that its Metal1 label
reaches in the cells' GDS, for 198 of the 199 pins read (the flops'
``RESET_B`` only when the reading follows the cell's internal Metal1 as
well; ``sg13g2_sdfbbp_1``'s D was not found). The deck counts more metal,
up to 2% on these nets.

The repair had no margin, although the top's global-route step asked for
10%: the kit's metal rule is cumulative (``ANTENNACUMAREARATIO`` 200), and
``-ratio_margin`` scales only the partial ratios. On that routed database
``repair_antennas -ratio_margin 10`` found no net; with each layer's
cumulative limit lowered to 180 in the database it found 73 and gave them
114 diodes. 8da33b2 sets the margin that way, at global route and in the
ECO (plan, Antennas at the tile edge).

A trial ran the ECO of 8da33b2 (4 threads) on a copy of top-r18's routed
database, and the strict deck on its GDS
(``excerpts/antenna_strict_tf_top_r18_trial.txt``). The diode rounds gave
119, 17 and 3 diodes and a fourth gave none, no antenna buffer was needed,
and the deck found no net over a limit: the worst top net reads 180.7
(``u_track_merge/g_stage[1].u_stage/net29736``), and the worst overall are
the tile's own, up to 198.1. The ECO's own extraction read slow setup
+0.104 ns against +0.117 ns from the ECO of 65c5ce9, and hold +0.078 ns at
the fast corner. No sign-off run was made on the trial.

One make signoff of main
------------------------

``make signoff`` ran once from a clean checkout of 8da33b2, in a clone with
an empty build folder and the flows at 12 threads, from 11:39 to 15:14 on
2026-12-27 (3 h 35 min). Every one of its 28 steps passed
(``excerpts/make_signoff_8da33b2.txt``): the builds of both levels and the
top's ECO, the tile's recorded sign-off, the top's parasitics-only run,
the hand-off views, the top's recorded sign-off and the manifest, and the
project's own checks. The commits after 8da33b2 change run records and
documents only.

============== ======== ========================== =========== ============================================
run            level    layout                     verdict     failed checks
============== ======== ========================== =========== ============================================
tile-s12       tf_tile  tile-r12                   PASS        none (26 passed; lock N/A)
top-s23        tf_top   top-r19 after its ECO      OPEN        rebuilt, listed in ``signoff/pending``;
                                                               29 passed; lock N/A
============== ======== ========================== =========== ============================================

The clone had no lock beside it, so both runs read ``lock`` as N/A, where
top-s22 had passed it; ``signoff lock`` in the main checkout compares the
project with the lock and ends in LOCK PASS. The tile's DEF, database and
netlist equal tile-r11's byte for byte, and tile-s12 gives tile-s11's
figures (``excerpts/tf_tile_signoff_s12.txt``).

top-s23 (``excerpts/tf_top_signoff_s23.txt``): setup +0.045 ns at the slow
corner, from ``u_cfg/tile_enable[0]`` to
``u_road_buffer/g_sram[3].u_sram/addr_q[3]``; hold +0.088 ns at the fast
corner; port skew 0.417 ns slow, 0.260 ns typical and 0.164 ns fast, in
func and mbist alike; clock slew 114 ps; 143.58 mW with 11.79 mW in the
top's clock. ``rebuilt`` fails on the four views and the common Tcl file,
since ``handoff/`` holds release 1.0's.

The antenna repair (``excerpts/tf_top_eco_r19.txt``): at global route the
lowered limits found 491 nets, and the repair gave 497 jumpers and 55
diodes, where top-r18's repair had found 450 and given 437 jumpers and 48
diodes. In the
ECO, the first diode round gave 100 diodes, the second 1 and the third
none; no antenna buffer was needed. The top has 2,666 antenna cells, of
which 2,150 sit at the tile edges. The strict deck finds no net over a
limit (``excerpts/antenna_strict_tf_top_r19.txt``): the worst top net reads
180.1 (``net31869``), and the worst overall are the tile's own nets, up to
198.1. The two standing entries of release 1.0 are not found on this
layout.

Setup fell from +0.117 ns (top-s22) to +0.045 ns. Before the ECO, top-r19
read -0.062 ns by the ECO's extraction against top-r18's -0.066 ns; the
ECO's setup repair reached +0.078 ns, short of its 0.1 ns margin, and the
steps after it, hold repair, the port balance and the diode rounds with
their routing, took the path to +0.045 ns. Which of them cost the 0.033 ns
was not separated.

The own checks passed in full: scan at both levels and the scan input
proof, reset, current density at both levels, signal EM and its self-test,
the layout checks, flat timing (func slow setup +0.045 ns, hold +0.215 ns
slow and +0.060 ns fast, met in every mode; select loop +2.963 ns), the
views against flat timing (worst setup difference 0.320 ns and hold 0.362
ns, slow), the hand-off check, the chi-square latency self-test, the
reports (1,846 hold buffers at the top), the power report's self-test, and
the strict antenna deck's self-test and runs on both levels.
