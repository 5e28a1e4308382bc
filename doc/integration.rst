Integration notes
=================

``tf_top`` is a hard block of 6700.32 x 1489.32 um (4.5:1) that sits between
the road finder on its north edge and the link formatter on its south edge.
It has one clock, ``clk`` at 120.24 MHz, one asynchronous reset ``rst_n``, a
128-bit road stream in, a 128-bit track stream out, and the scan and memory
BIST pins on its west edge. Inside are four ``tf_tile`` instances and
thirteen SRAM macros on one supply pair, VDD and VSS, whose pins are
TopMetal2 straps. The behaviour at the ports is specified in the interface
document. ``make handoff`` writes the views that the chip takes: the GDS,
the abstract LEF, a Liberty view for each corner, the netlist, the SPEF and
the SDC of each mode.

Every figure below names the run that produced it. When a layout is rebuilt
the tables are refreshed from the sources in this list, and the pin map is
generated again.

======================================== =========================== ==============================================
figures                                  run                         source
======================================== =========================== ==============================================
pin map                                  top-r14 after its ECO       ``make pin-map`` on ``handoff/tf_top.lef``
supply, port timing, top's clock tree    top-s9 on top-r14 ECO       ``build/signoff/tf_top``
MBIST power and drop                     top-s9-mbist                ``build/signoff/tf_top-mbist``
tile's clock tree and drop               tile-s6 on tile-r7          ``build/signoff/tf_tile``
insertion delay to every register        top-s9 and tile-s6          ``make report-clock-tree``
scan chains                              top-s9 netlist              ``make check-scan-top``
BIST cycle count                         top-s9 bench and gatesim    run ``test=modes``
======================================== =========================== ==============================================

``make integration-figures`` prints every figure of these notes from a
build, each with the file that it was read from.

Pins
----

All signal pins are on three edges and on Metal2, Metal3 or Metal4, each a
0.24 um wide shape reaching 0.96 um into the block.

- The road input, ``road_ready`` and ``clk`` are on the north edge on Metal2
  at a pitch of 1.92 um (four tracks). The group is centred at x = 2943.36 um
  over the gap in the first SRAM row, where the input registers and the
  clock root are, and not on the die's centre (x = 3350.16 um).
- The 130 track pins are in the 60 um channel between tiles 1 and 2 on the
  south edge. Neighbouring bits alternate between Metal2 and Metal4, so each
  layer carries 65 pins at one track (0.48 um) from x = 3335.04 to
  3365.76 um. The chip must reach them with upright Metal2 and Metal4 wires
  at that pitch.
- ``rst_n``, the scan pins and the BIST pins are on the west edge on Metal3
  at 1.68 um, from y = 858.48 down to 821.52 um.

The abstract obstructs Metal1 to TopMetal2 over the block, so chip wires do
not cross it. The map below is generated from the abstract LEF by
``scripts/pin_map.py`` (``make pin-map``, input ``PIN_MAP_LEF``, by default
``handoff/tf_top.lef``). The committed copy was made from the hand-off
abstract of top-r14 after its ECO.

.. include:: generated/tf_top_pins.rst

Supply
------

VDD and VSS enter on TopMetal2 straps that run east-west over the whole core
width, from x = 4.8 to 6695.52 um: 19 of VDD and 20 of VSS, 16 um wide, at
75.6 um for each net, the two nets alternating 37.8 um apart. Below them
TopMetal1 stripes run north-south at the same pitch and reach the Metal1 cell
rails through stacked vias, Metal5 stripes cross the SRAMs' Metal4 supply
pins, and TopMetal1 crosses the tiles' Metal5 straps. The SRAM array supply
(``VDDARRAY!``) is joined to VDD inside the block.

TopMetal2 is the kit's top metal, and the abstract obstructs TopMetal1 and
TopMetal2 between the straps. The chip's grid can therefore join the straps
only at their ends, across the 4.8 um margins at the west and east edges. It
must join every strap of both nets at both ends. The block's sign-off feeds
the supply exactly there, at three points across each end of each strap.

Current
~~~~~~~

The current is the static one of the power analysis at the typical corner
(1.2 V). The same current enters on VDD and leaves on VSS.

============================= ========== ============ =========================
workload                      power (mW) current (mA)  run
============================= ========== ============ =========================
bench ``test=workload``       187.2      156.0        top-s9
MBIST march test              229.1      190.9        top-s9-mbist
============================= ========== ============ =========================

Of the workload's 187.2 mW, the four tiles take 31.6 mW each (tile-s6) and
the thirteen SRAMs and the top's logic the rest. Sign-off counts each tile in
the MBIST run at the 31.6 mW of the tile's own workload run, though the
tiles take no roads in mbist, so the MBIST figure overstates their share. Power and current at the slow and fast corners, and
peak and dynamic current, were not analysed.

With the current shared evenly, a VDD strap carries 8.2 mA (10.0 mA in the
MBIST run) and a VSS strap 7.8 mA (9.5 mA), against 256 mA for a 16 um
TopMetal2 wire (16 mA/um, the technology LEF's DC limit). A strap that
carried its band's whole current from one end would draw 13.9 mA, 5.4% of
the limit (``check-current-top``).

Drop
~~~~

The specification allows 3% of static drop on each rail for the whole
partition, and the two levels add. We gave 2% to the top's grid and 1% to
the tile's.

================================ ======= ================= ================= ============
grid                             limit   VDD               VSS               run
================================ ======= ================= ================= ============
``tf_top``, strap ends to pins   2%      0.682% (8.18 mV)  0.662% (7.94 mV)  top-s9
``tf_top``, MBIST                2%      0.681% (8.17 mV)  0.661% (7.93 mV)  top-s9-mbist
``tf_tile``, straps to cell pins 1%      0.112% (1.34 mV)  0.226% (2.71 mV)  tile-s6
block, at a tile's worst rail    3%      0.794% (9.52 mV)  0.888% (10.66 mV) ``check-current-top``
================================ ======= ================= ================= ============

The top's figures take the supply as ideal at the strap ends and nowhere
else. The last row adds the top's drop at each tile's supply pins to that
tile's own drop. The chip's own drop, from its pads to the strap ends, comes
on top, and 2.1% of the 3% is left to it on VSS. With 2.2 um straps, as
before top-r14, the same feed gave 2.91% on VDD (``runs/release_build.rst``).
Dynamic drop and electromigration under the chip's grid were not analysed.

Clock
-----

``clk`` enters on Metal2 at x = 2943.36 um on the north edge and is timed as
driven by an ``sg13g2_buf_4``. The top's tree clocks each SRAM about 1.26 ns
and each tile pin about 1.82 ns ahead of the registers behind it, so that
the tiles' registers land near the top's (slow corner means). The insertion
delay from the ``clk`` pin, without derates, is in the table (func mode,
``make report-clock-tree`` on the sign-off netlists and parasitics of
top-s9 and tile-s6).

==================== ======= ========== ========== ========== ========== ========== ==========
sinks                count   slow mean  slow min   slow max   fast mean  fast min   fast max
==================== ======= ========== ========== ========== ========== ========== ==========
top registers        5,122   3.922      3.481      4.824      1.697      1.510      2.108
tile 0 registers     6,522   3.880      3.679      4.047      1.728      1.643      1.793
tile 1 registers     6,522   3.929      3.730      4.096      1.771      1.685      1.836
tile 2 registers     6,522   3.832      3.631      3.998      1.691      1.604      1.756
tile 3 registers     6,522   3.886      3.685      4.052      1.742      1.657      1.807
SRAM clock pins      13      2.660      2.399      2.903      1.150      1.043      1.250
tile clock pins      4       2.061      2.018      2.108      0.915      0.876      0.953
all registers        31,210  3.888      3.481      4.824      1.727      1.510      2.108
==================== ======= ========== ========== ========== ========== ========== ==========

All figures are in ns, slow is slow_1p08V_125C and fast fast_1p32V_m40C.
The port budgets count from the mean arrival at the top's registers, 3.923 ns
at slow and 1.698 ns at fast (top-s9). This is the insertion delay that the
chip's tree must balance the neighbours' registers against, so the chip must
deliver the edge to ``clk`` that much earlier than to the port registers of
the road finder and the link formatter. The delay changes by a factor of 2.3
between the corners, so a chip tree that matches it at one corner with wire
and not with cells will miss at the other.

The block's own skew, the spread of arrivals, is below.

=============================================== ========= ========= =========
sinks                                           slow      fast      run
=============================================== ========= ========= =========
top registers (sign-off ``clock_skew_ns``)      1.343     0.598     top-s9
top's port registers, limit 0.5 ns              0.442     0.186     top-s9
registers of one tile                           0.367     0.152     flat
all registers of the block                      1.343     0.598     flat
=============================================== ========= ========= =========

The widest spread is the top's own, since the block's whole spread equals
that of the top's registers. The tile's own run
reads 0.361 ns at slow (tile-s6), with its ``clk`` pin as the source.

Port timing
-----------

Each port's budget is the delay outside the block, counted from the
reference edge, the mean clock arrival at the top's registers above. The
neighbour is taken as an ``sg13g2_buf_4`` driving each input, and each output
drives 20 fF. Every input of the table but ``track_ready`` goes straight to
a register (``scan_in`` to the first flop of a tile chain), every output
leaves one, and each passes one buffer on the way.

- An input must be valid at the pin no later than its budget after the
  reference edge, and must not change before that edge (``-min`` 0).
- An output is valid at the pin by the period less 0.25 ns of uncertainty
  less its budget, after the reference edge. In func that is 4.766 ns for
  ``road_ready``, 4.366 ns for the track outputs and 3.866 ns for the west
  pins. It does not change before 0.05 ns after the edge. The neighbour's
  capture path, from our pin to its register's setup, must fit in the
  budget, and its hold at our pin must be met at 0 ns.

The slacks are sign-off's worst in func mode (top-s9). A positive slack is
margin left to the neighbour. An input may arrive that much later than its
budget or change that much before the reference edge, and an output comes
that much earlier than its deadline or changes that much after its earliest
time.

======================= ====== ===== =========== ============= ============= ========
ports                   dir    edge  budget (ns) setup, slow   hold, fast    neighbour
======================= ====== ===== =========== ============= ============= ========
``road_data``           in     north 3.3         2.033         0.112         road finder
``road_valid``          in     north 3.3         3.011         0.229         road finder
``road_ready``          out    north 3.3         3.696         0.331         road finder
``track_ready``         in     south 3.7         1.146         0.307 or more link formatter
``track_valid``         out    south 3.7         3.580         0.193         link formatter
``track_data``          out    south 3.7         2.696         0.259         link formatter
``bist_start``          in     west  4.2         2.014         0.251         test
``bist_done``           out    west  4.2         2.847         0.263         test
``bist_fail``           out    west  4.2         3.259         0.154         test
``scan_out``            out    west  4.2         2.737         0.184         test
``scan_in`` (shift)     in     west  4.2         42.509        0.137         test
======================= ====== ===== =========== ============= ============= ========

``track_ready`` drives the enable of the output register through a short
path, and its hold from the pin is not listed apart, so the table gives the
worst hold of the registers it reaches. ``scan_in`` is a false path for
setup in func and mbist, because a tile samples it only while ``scan_en`` is
high, and its setup is timed in shift at 50 ns. ``scan_out`` is driven by
the last flop of its chain, a top flop, in every mode. mbist gives the same
slacks as func, and shift more.

``scan_mode``, ``scan_en`` and ``bist_en`` are held constant by case
analysis in every mode and are not timed. ``rst_n`` reaches only the
synchronizer in func and mbist, and is bounded there to one period from the
pin with no hold check.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It passes two flops in
both directions, so the block enters and leaves reset on clock edges. It must
be low for at least 8 cycles of ``clk``, and ``clk`` must run meanwhile. With
``a`` the first edge that samples ``rst_n`` low and ``b`` the first that
samples it high again:

- ``road_ready`` and ``track_valid`` are low from just after edge ``a+1``;
- ``road_ready`` rises just after edge ``b+2``, and the first input word is
  taken at edge ``b+3``;
- words sent at edges ``a`` and ``a+1`` are lost.

The constants survive the reset, the registers return to their reset values,
and every road and track word inside is discarded. In shift mode the
synchronizer is bypassed and ``rst_n`` drives every reset pin directly, so it
must stay high while the chains shift.

Modes
-----

================ ============= =========== =========== ==========
mode             ``scan_mode`` ``scan_en`` ``bist_en`` ``clk``
================ ============= =========== =========== ==========
func             0             0           0           8.316 ns
shift            1             1           0           50 ns
capture          1             0           0           not signed off
mbist            0             0           1           8.316 ns
================ ============= =========== =========== ==========

``scan_mode`` and ``bist_en`` change only while ``rst_n`` is low, at least 2
cycles after it falls and at least 2 cycles before it rises, with ``clk``
running. A mode change is therefore a reset of at least 8 cycles with the
pins changed inside it. ``scan_en`` changes only while ``scan_mode`` is high,
and falls at least 2 cycles of ``clk`` before ``scan_mode`` falls. It fans
out to every scan flop, and the flow built that tree for six core periods
(49.9 ns, one shift cycle), so the tester should change it at least one
shift period ahead of the next ``clk`` edge. Capture is not a mode of the
sign-off and its timing was not checked. After a shift or an MBIST run the
constant memory holds test data, and every sector in use must be written
again before roads are sent.

Memory BIST
-----------

The BIST runs March C- on all thirteen SRAMs at once, on ``clk`` at the
functional period. The procedure is:

#. Take ``rst_n`` low with ``clk`` running, and after at least 2 cycles set
   ``bist_en`` high (``scan_mode`` and ``scan_en`` low).
#. Release ``rst_n`` at least 2 cycles later and at least 8 cycles after it
   fell.
#. Hold ``bist_start`` high for at least one cycle. The first cycle in which
   it is high after the reset starts the test, and later ones are ignored.
#. Wait for ``bist_done``. With s the edge that samples ``bist_start`` high,
   ``bist_done`` rises just after edge s+5,128, so edge s+5,129 is the first
   to sample it high (42.7 us at 8.316 ns). The specification bounds the test
   at 5,120 to 6,000 cycles.
#. Read ``bist_fail`` while ``bist_done`` is high. A high ``bist_fail``
   means that a read differed from the expected data. Both pins hold until
   the next reset and are low in func mode.
#. Reset again with ``bist_en`` low and write the constants again.

``road_ready`` and ``track_valid`` stay low in mbist. The count is from the
bench on RTL and on the final netlist of top-s9 (``test=modes``: s is edge
503, and ``bist_done`` rises just after edge 5631), and the two stuck-bit
runs, which must end with ``bist_fail`` high, take the same count.

Scan
----

The block has eight chains of muxed scan flops from ``scan_in[c]`` to
``scan_out[c]``, shifted at 20 MHz (50 ns). Chain ``c`` runs through chain
``c mod 4`` of two tiles, with a lockup latch (``tf_scan_lockup``, open while
``clk`` is low) after each, then through a tail flop and a segment of top
flops that runs towards the west pins. Tiles 0 to 3 stand west to east.

===== ============== ================================ ============== ========== ===============
chain ``scan_in`` y  tile chains and lockups          top flops      length     ``scan_out`` y
===== ============== ================================ ============== ========== ===============
0     853.44         tile 0 (1,630), tile 2 (1,630)   642            3,902      840.00
1     851.76         tile 0 (1,631), tile 2 (1,631)   640            3,902      838.32
2     850.08         tile 0 (1,630), tile 2 (1,630)   640            3,900      836.64
3     848.40         tile 0 (1,631), tile 2 (1,631)   640            3,902      834.96
4     846.72         tile 1 (1,630), tile 3 (1,630)   640            3,900      833.28
5     845.04         tile 1 (1,631), tile 3 (1,631)   640            3,902      831.60
6     843.36         tile 1 (1,630), tile 3 (1,630)   640            3,900      829.92
7     841.68         tile 1 (1,631), tile 3 (1,631)   640            3,902      828.24
===== ============== ================================ ============== ========== ===============

Pin positions are in um on the west edge. The chains hold 31,210 flops. The
lockups after the tiles of chain ``c`` are ``g_link[c]`` and ``g_link[c+8]``,
and its tail flop is ``g_chain[c].u_tail``. Chain 0's top segment also holds
the reset synchronizer's two flops. Lengths are from the netlist of top-s9,
and ``make check-scan-top`` shifted every chain in simulation with the
delay equal to its length and without inversion. A full load takes 3,902
shift cycles, 195.1 us at 20 MHz. In shift mode sign-off has 2.841 ns of
setup slack at slow and 0.082 ns of hold at fast (top-s9), and flat timing
across both levels has 2.642 ns and 0.046 ns.

What is left to the chip
------------------------

- Metal fill and density. The top's GDS holds filler cells but no metal or
  active fill, and neither level's density rules were run. The chip must fill
  the block's area and check density there. Fill adds capacitance that no
  sign-off extraction saw, and top-s9 ends with 0.110 ns of setup slack, so
  the block must be timed again with its fill.
- The kit's extra DRC rules. The top's sign-off ran the kit's main deck (590
  rules, no marker) and left out the extra rules, as a release of a design
  over 10,000 cells does, because two of their decks ran over five hours on
  the top. These are the extra front-end rules (wells, active, gate, implants,
  contacts), the latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1) and the extra
  back-end rules (metal, via, fill and slit rules). The tiles ran them with no
  marker (tile-s6). The chip must run them over the top's own area.
- Antennas. The hand-off abstract gives each signal pin the gate and
  diffusion areas of the cells on its net, so the chip's antenna repair can
  judge its wires into our pins. Inside the block the kit's stricter antenna
  deck leaves two top nets at 200.6 and 200.4 against 200, which stand
  (``runs/release_build.rst``).
- Supply. The drop was signed off with the supply at the strap ends and
  ideal there. The chip's drop up to the strap ends, dynamic drop and
  electromigration under the chip's grid were not analysed.
- Timing. Flat timing across the levels meets in every mode at both corners
  (setup +0.110 ns, hold +0.046 ns), and the Liberty views agree with it
  within 10 ps at every port group. On the kit's later Liberty revision
  (0.1.4, about 1.3% slower than the 0.1.3 that the flow and sign-off read)
  flat timing misses setup by 0.021 ns on one path. No crosstalk analysis was
  run, and capture in scan mode is not timed.
- Black boxes. LVS and DRC at the top hold the tiles and SRAMs as
  black boxes, with the tiles checked in their own run and the SRAMs as the
  kit delivers them.
