Track fitter plan
=================

The fitter takes roads from the road finder, fits every hit combination of
each road against its sector's constants, keeps up to four candidates per
road, and sends their helix parameters to the link formatter. It is built in
IHP SG13G2 for a 120.24 MHz core clock (8.316 ns), three times the 40.08 MHz
bunch clock, which does not enter the block. What is seen at the ports is
specified in the interface document. This document gives the structure that
produces it, the clocking, the floorplan and the budgets.

Levels and modes
----------------

The design has two levels. ``tf_tile`` is a hardened fitter tile, one layout
placed ``TILES`` times. ``tf_top`` holds the memories, input, dispatch, track
merge, memory BIST and reset. ``TILES`` is 4, set from the first synthesis
(see Size).

======== ============ ====================================================
mode     ``clk``      held by case analysis
======== ============ ====================================================
func     8.316 ns     ``scan_mode`` = 0, ``scan_en`` = 0, ``bist_en`` = 0
shift    50 ns        ``scan_mode`` = 1, ``scan_en`` = 1, ``bist_en`` = 0
mbist    8.316 ns     ``scan_mode`` = 0, ``scan_en`` = 0, ``bist_en`` = 1
======== ============ ====================================================

``tf_tile`` has func and shift only. There is one clock, ``clk``, with one
port and one SDC clock at each level. Setup is closed at slow_1p08V_125C and
hold at slow_1p08V_125C and fast_1p32V_m40C, with 5% OCV derates, 250 ps of
setup uncertainty and 50 ps of hold uncertainty. typ_1p20V_25C gives power.

Data flow
---------

#. ``tf_road_in`` registers the input at the pins, frames words into
   packets, and writes one 256-bit entry per packet into the road buffer.
#. ``tf_road_buffer`` is a 256-entry FIFO on four 256x64 macros.
#. ``tf_dispatch`` takes entries in order. A write is applied at the head. A
   road reads its sector's nine constant words, and is sent to a tile with a
   free road store in two beats on the broadcast context bus.
#. Each tile enumerates the road's combinations, one per cycle, forms two
   residuals and the chi-square, and keeps up to four candidates. A
   time-shared unit computes the four helix parameters of each kept track.
#. ``tf_track_merge`` collects whole roads from the tiles onto the output.

Context bus
-----------

The bus carries one road in two beats on consecutive cycles, with
``ctx_load`` of the receiving tile high in both and ``ctx_beat`` low in the
first and high in the second. Rows are packed as in the constant memory
(coefficient ``i`` at ``[12i +: 12]``, offset at ``[72 +: 20]``).

====== ============= =====================================================
beat   bits          field
====== ============= =====================================================
0      ``[179:0]``   coordinates ``X``, hit ``h`` of layer ``l`` at ``30l + 10h``
0      ``[191:180]`` hit counts, layer ``l`` at ``180 + 2l``
0      ``[207:192]`` road tag
0      ``[299:208]`` row 0
0      ``[391:300]`` row 1
1      ``[367:0]``   rows 2 to 5, row ``r`` at ``92(r-2)``
1      ``[383:368]`` cut
1      ``[391:384]`` zero
====== ============= =====================================================

Each tile has three road stores and returns a credit on ``ctx_free``, one
cycle high for each store it releases. Dispatch starts with three credits
for each tile, takes one when it sends beat 0, and sends only to a tile that
has a credit and is enabled, so it never waits on a ready from the tile.

Tile ports
----------

All tile ports are on the north edge.

============== ===== ===== ============================================
port           dir   width function
============== ===== ===== ============================================
``clk``        in    1     core clock
``rst_n``      in    1     reset from the top's synchronizer, active low
``ctx_data``   in    392   context bus, broadcast
``ctx_beat``   in    1     beat number
``ctx_load``   in    1     beat is for this tile
``ctx_free``   out   1     one road store released
``trk_valid``  out   1     track word valid
``trk_ready``  in    1     track word accepted
``trk_data``   out   128   track word, as at the top's output
``scan_en``    in    1     scan shift enable
``scan_mode``  in    1     test mode
``scan_in``    in    4     scan chain inputs
``scan_out``   out   4     scan chain outputs
============== ===== ===== ============================================

Every tile input but ``trk_ready`` is registered at the tile's edge, and
every output comes from a register, so each crossing between the levels is
one flop-to-flop path. ``trk_ready`` comes from a register of the merge stage
beside the tile and goes straight into the enable of the tile's output
register, which keeps the handshake a plain valid/ready one.

Tile
----

Road stores
~~~~~~~~~~~

``tf_tile_ctx`` holds three road stores. A store is loaded from the bus,
enumerated, and left to drain while its last combinations are still in the
pipeline. When the road's last combination passes the select stage, its
coordinates, parameter rows, tag and final slots are copied into
``tf_param``, the store is released, and ``ctx_free`` is pulsed. The three
times the twelve residual coefficients (the hard multiple ``3c`` of the
radix-8 recoding) are computed once, as beat 0 is loaded.

Every combination carries its store index, its cut and a last-of-road flag
down the pipeline, so no value used after the first stage switches early
when the next road starts.

Enumeration
~~~~~~~~~~~

``tf_enum`` steps through the combinations of the current store in the
order of the interface document, one per cycle into the hit register, and
moves to the next loaded store with no idle cycle. A road with a count of 0
on any layer issues one cycle that carries only the last-of-road flag, so it
still ends and yields an empty-road word.

A road starts only when its results are sure of room: the ``tf_param`` copy
will be free when the road's slots are final, and the track queue can take
the road's words. Back-pressure therefore stops a tile only between roads.
``tf_param`` needs at most 16 cycles for a road (four tracks of four
parameters), and a road of N combinations ends N cycles after the one ahead
of it, so a road of 16 or more combinations never waits for ``tf_param``.

Pipeline
~~~~~~~~

====== ==========================================================
cycle  stage
====== ==========================================================
0      hit register: six coordinates, hit indices, store index, flags
1 - 3  ``tf_residual``: radix-8 partial products, carry-save tree,
       Kogge-Stone adder, round and saturate to 12 bits
4 - 5  ``tf_chi2``: squares, sum, saturate to 16 bits, compare with the cut
6      ``tf_select``: the four-slot update
====== ==========================================================

Chi-square reaches the select stage 6 cycles after the hit register, the
most that the specification allows.

Residual datapath
~~~~~~~~~~~~~~~~~

Each coordinate is unsigned 10-bit and is recoded into four radix-8 digits
from -4 to 4 (bits ``[2:0]`` with a zero below, then ``[5:2]``, ``[8:5]`` and
``[11:8]`` with bits 10 and 11 zero), so the top digit is never negative.
A digit selects 0, c, 2c, 3c or 4c and its sign. With ``3c`` taken from the
road store, the per-combination path has no carry-propagate adder ahead of
the carry-save tree (Radix-8 Booth Multiplier Using Koggestone Adder,
sections 2 and 6). The 24 partial products and the offset are reduced by
a tree of full adders to two rows, which a 26-bit Kogge-Stone adder sums.

Select loop
~~~~~~~~~~~

``tf_select`` applies the rules of the interface document in one cycle. Each
slot compares its six hit indices with the candidate's, and its chi-square
with the candidate's, in parallel. A pairwise order matrix among the four
slots, updated from the same comparisons, names the worst slot at the start
of every cycle, so the replacement decision is a fixed-depth function of the
candidate's comparisons. When the last combination of a road is applied, the
slots' next state is copied into ``tf_param`` and the slots are emptied for
the next road in the same edge.

Parameter unit
~~~~~~~~~~~~~~

``tf_param`` holds its own copy of a finished road and computes one
parameter per cycle, four cycles for each kept track, in slot order. It
starts its first dot product in the cycle it takes the copy. Each track word
is formed when its fourth parameter is done.

Track queue
~~~~~~~~~~~

``tf_track_out`` queues track words, at least eight, and offers a road to
the merge only when all its words are queued, so a road's words leave
unbroken.

Top
---

Input
~~~~~

``tf_road_in`` registers ``road_valid`` and ``road_data`` at the pins and
drives ``road_ready`` from a register. It applies the framing rules, drops
reserved packets, and writes road, constant write and register write packets
into the road buffer, so writes keep their place in the stream.

Road buffer
~~~~~~~~~~~

``tf_road_buffer`` is a 256-entry FIFO of 256-bit entries, one entry a
packet, on four single-port 256x64 macros used side by side. A packet takes
at least two cycles to arrive and dispatch takes at most one entry every two
cycles, so a write holding register lets one write and one read share the
macros every two cycles with no lost cycle.

Dispatch
~~~~~~~~

``tf_dispatch`` pops entries in order. A constant write is written to the
constant macro of its word index at the sector's address, and a register
write to ``tf_cfg``. A road copies the ``chi2_cut`` in force into its
dispatch record when it is popped. It is held in a staging register while
its sector's nine constant words are read and captured, then sent in two
beats. The pipeline sustains one road every two cycles.

Constant memory
~~~~~~~~~~~~~~~

Nine 512x64 macros hold the constants, macro ``w`` holding word ``w`` of
every sector at the sector's address. A sector's 552 bits are read in one
access.

Configuration
~~~~~~~~~~~~~

``tf_cfg`` holds ``chi2_cut`` and ``tile_enable``.

Merge
~~~~~

``tf_track_merge`` is a chain of stages along the bus channel, one for each
tile, each with two entries so that it passes one word per cycle with a
registered ready. Each stage arbitrates round-robin by road between the
words from upstream and its own tile's, and keeps a road's words together.

Memories and wrappers
---------------------

======================= ================================ ===== ==============
use                     macro                            count size (um)
======================= ================================ ===== ==============
road buffer             RM_IHPSG13_1P_256x64_c2_bm_bist  4     784.5 x 118.8
fit constants           RM_IHPSG13_1P_512x64_c2_bm_bist  9     784.5 x 191.3
======================= ================================ ===== ==============

The wrappers ``tf_sram_256x64`` and ``tf_sram_512x64`` tie ``A_DLY`` high
and ``A_BM`` to all ones, and drive ``A_CLK`` and ``A_BIST_CLK`` from one
net. Clock to ``A_DOUT`` is 5.2 and 6.5 ns at the slow corner, so every
``A_DOUT`` bit is captured by a flop at the macro's pin edge, enabled by the
functional read or the BIST read one cycle late.

Clock gates are ``tf_clock_gate``, around the kit's ``sg13g2_slgcp_1``, whose
test enable is high in scan mode. Scan lockup latches are
``tf_scan_lockup``, around ``sg13g2_dllrq_1``.

Memory BIST
-----------

``tf_mbist`` runs the March C- test of the interface document on all
thirteen macros at once, on the core clock, through their BIST pins. The
256-word macros are idle and their compare is masked while address bit 8 is
set. The macro datasheet forbids any access in the cycle before and after
``A_BIST_EN`` changes, so ``tf_mbist`` registers ``bist_en`` and switches
``A_BIST_EN`` only after two cycles with ``A_MEN`` and ``A_BIST_MEN`` low,
and the wrappers assert that rule.

Reset
-----

``tf_reset_sync`` passes ``rst_n`` through two flops on ``clk`` in both
directions, so reset is asserted and released on clock edges. An
asynchronous assertion would change the macros' address and enables inside
their hold window (0.74 to 1.02 ns at the slow corner) and could damage
constants that nobody was writing. The macros' address and data flops have
no reset, and their enables are cleared by the synchronized reset like every
other control flop. In scan mode the synchronizer is bypassed, so ``rst_n``
controls the reset directly.

Size
----

The first synthesis of ``tf_tile`` (ORFS synthesis with this project's
settings, cells counted by ``flow/common/cell_count.tcl``) gave the figures
below. Buffers are counted apart because the flow removes and rebuilds them.

============================== ========== ========== ======== ============
tile synthesis                 cells      no buffers flops    area (um2)
============================== ========== ========== ======== ============
ABC area script (ABC_AREA=1)   48,134     45,962     6,522    719,619
ABC speed script (ABC_AREA=0)  31,042     28,686     6,522    611,094
============================== ========== ========== ======== ============

The flops alone take about 320,000 um2, and the scan swap adds about
14.5 um2 to each (``sg13g2_sdfrbpq_1`` against ``sg13g2_dfrbpq_1``), so a
tile needs about 680,000 um2 of cells at the start of placement with the
speed script. Six tiles of that size and the top's own logic come to well
over 119,000 placed cells whichever script is used, and so do five. Four
tiles come nearest, so ``TILES`` is 4. Throughput scales with it, and the
goal of 0.97 combinations per tile-cycle is unchanged.

The tile count also sets the outline. Each tile core is sized for 58%
utilization, about 1,168,000 um2. With four tiles in a row, three 40 um
channels and the other bands about 760 um tall, a 4.5:1 die needs
``4w + 140 = 4.5 (h + 760)`` with ``w h = 1,168,000``, which gives tile
cores of about 1628 x 718 um and a die of about 6650 x 1480 um. The SRAM
rows (6,391 um with the row-1 gap) fit inside that width.

Tile budgets
~~~~~~~~~~~~

Each crossing between the levels is one flop-to-flop path, split between
them. The tile's side is a register, its port buffer and at most the tile's
depth of wire, about 1.5 to 2 ns at the slow corner. The top's side of the
context bus starts at a register in the dispatch region and crosses up to
3.4 mm of channel B with repeaters, about 2 to 3 ns with clock to output,
plus the skew between the two trees. We therefore give the top 60% of the
period: inputs arrive 0.6 T after the clock (4.99 ns in func, 30 ns in
shift), and outputs must leave by 0.4 T, which leaves the tile 3.08 ns after
uncertainty for any edge path and for the reset's recovery tree. Delays
count from the mean clock arrival at the tile's registers. The ``-min``
delays are 0, so the tile holds for any arrival after its own clock, which
covers the late tile clocks at the fast corner.

The flow's own SDC gives ``scan_en`` six cycles for setup. It changes only in
shift mode, whose period of 50 ns is six functional periods, and it is held
at 0 in func. The sign-off SDCs of both modes have no such exception.

The tile's Liberty view times ``scan_in`` against ``clk`` whatever
``scan_en`` is, although the tile samples the pin only in shift. The top's
``func`` and ``mbist`` SDCs therefore declare setup to the tiles' ``scan_in``
pins false, and keep their hold checks. ``check-scan-in-false`` is the proof
on the routed tile netlist: with ``scan_en`` at 0 no ``scan_in`` bit reaches
a register, clock gate, macro or output. The flow's SDC gives the same pins
six cycles, as it gives ``scan_en``.

Implementation
--------------

Both levels are built by OpenROAD-flow-scripts with the hooks in ``flow/``.
Every figure below names the run in ``runs/`` that gave it.

Scan chains
~~~~~~~~~~~

Every flop is swapped for a scan flop at the floorplan, before the power
grid, and the chains are stitched by location after global placement
(``flow/common/stitch.tcl``). The flops are cut into equal slices and each
slice is walked in 20 um stripes of alternating direction.

- ``tf_tile`` has four chains of 1,630 or 1,631 flops from ``scan_in[j]`` to
  ``scan_out[j]``, each behind a port buffer at both ends. Its slices are
  taken by x.
- ``tf_top`` has eight chains. Chain ``c`` runs from ``scan_in[c]`` through
  tile chains ``c`` and ``c + 8`` with a lockup latch after each, then its
  tail flop, and then its own segment of about 640 top flops to
  ``scan_out[c]`` (3,900 flops in all). The links, latches and tail flops are
  RTL, so the segment changes only the driver of ``scan_out[c]``, which is
  listed as inserted. The segments are bands by y, walked in upright stripes
  from the east edge towards the scan ports on the west edge. The reset
  synchronizer heads chain 0's segment, so no chain ends on its first stage.

A lockup latch opens on the falling edge, so the wire after it has half a
period and the wire before it a whole one. Each latch is therefore placed
beside the tile ``scan_in`` pin that it drives, and the last latch of a
chain and its tail flop beside the source tile's ``scan_out`` pin
(``flow/tf_top/scan_links.tcl``). In run top-r9 the latches stood beside
the source tiles, and the 3 mm after them missed setup by 0.5 ns.

Global placement buffers long nets before the hook runs, so a moved cell
would keep repeaters placed for its old position. In run top-r10 a last
latch reached its tail flop, a few microns away, through nine buffers and
8 mm of wire, and missed setup by 1.0 ns. The hook therefore removes every
buffer chain on a moved cell's pins and moves the tie cells that serve only
that cell, and placement's repair buffers the new nets again (93 buffers
and 24 tie cells in run top-r11).

Clock tree
~~~~~~~~~~

Both trees are built from a buffer list derived from their loads. Left to
infer its buffers, the tree builder took sg13g2_buf_16 at every level and
added dummy loads to balance branches. In release 1.0 that came to 2,518
tree cells in a tile (1,944 of them sg13g2_buf_16) and 11.6 mW of the
tile's 31.6 mW, and 24.3 mW at the top.

The figures below are the kit's typical Liberty at an input slew of 80 ps.
The energy is the internal energy of one rising and one falling output.

============== ======== ============ ============ ============ ============
buffer         input    slew at      slew at      slew at      energy per
               (fF)     50 fF (ps)   80 fF (ps)   150 fF (ps)  cycle (pJ)
============== ======== ============ ============ ============ ============
sg13g2_buf_1   2.3      211          332          615          0.012
sg13g2_buf_2   2.6      111          171          313          0.021
sg13g2_buf_4   3.7      67           95           163          0.037
sg13g2_buf_8   8.6      40           55           87           0.073
sg13g2_buf_16  17.0     29           36           53           0.144
============== ======== ============ ============ ============ ============

The tree is derived as follows:

- A leaf has at most eight sinks, since the Liberty fanout limit of 8 holds
  on clock nets too. Eight sg13g2_sdfrbpq_1 clock pins are 23.5 fF. Within
  a cluster of 50 um diameter the leaf wire is about 100 um. At 0.15 to
  0.21 fF/um (the platform's clock wire and the top's fitted extraction)
  that adds 15 to 21 fF, so a leaf drives about 45 fF.
- The clock slew limit is 150 ps at the typical corner. At 45 fF
  sg13g2_buf_1 gives about 190 ps and sg13g2_buf_2 about 100 ps, so the
  leaf buffer is sg13g2_buf_2. At 120.24 MHz a leaf that is always clocked
  costs 2.5 uW of internal power on sg13g2_buf_2 and 17.3 uW on
  sg13g2_buf_16. Its input is 2.6 fF instead of 17 fF on the net above.
- A trunk buffer drives up to eight buffer inputs (21 to 30 fF) and the
  wire to the next buffer. With 300 um between buffers in the tile the wire
  adds 45 to 60 fF. sg13g2_buf_4 keeps the slew under 100 ps there, and
  sg13g2_buf_8 under 60 ps with less delay per stage. The wire's own delay
  is small (below 45 ps for 300 um at 2.5 ohm/um).
- The top is 6.7 mm wide, so its trunk has 500 um between buffers to keep
  the insertion delay down, and its 100 to 130 fF per segment need
  sg13g2_buf_8. The root is sg13g2_buf_8 at both levels.
- Dummy loads are not used, since each balances a branch with a load that
  toggles at the clock rate.

The tile's tree is therefore built with leaves of at most eight sinks
within 50 um on sg13g2_buf_2, a trunk buffer every 300 um and an
sg13g2_buf_8 root. Given sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8, the
builder takes sg13g2_buf_8 for the trunk. A trunk of sg13g2_buf_4 (try
tF) saved 0.2 mW but made the tree 0.21 ns longer at the slow corner and
took 69 more hold buffers. At the top the builder can hang 16 or 32 buffers on the
first net of a gated branch when the branch is short, so such nets are
split by place into groups of eight behind a new buffer, which gives every
load the same extra stage (``flow/common/clock_fanout.tcl``). A top leaf
whose registers lie along a row, or a moved clock pin at the end of a long
wire, can read over the slew limit, so the driver of a net that reads over
0.15 ns at its sinks at the slow corner is sized up a step at a time, and a
sink that is still over gets a buffer of its own beside it
(``flow/tf_top/clock_slew.tcl``). Each try was judged at the tree stage on
the release placements, with ``scripts/clock/cts_try.sh``. The tries and
their figures are in ``runs/clock_trees.rst``.

At the top the tree is
built without the macros' insertion delays, because with them the builder
added 1,460 delay buffers in chains of up to 147 (run top-r4). The tree then
hangs the 31 clock gates, 26 SRAM clock pins and four tile clock pins on one
macro tree as long as the register tree, so the gated registers came 1.2 ns
late on average. ``flow/tf_top/macro_clocks.tcl`` moves each of these pins
up its branch to the net whose arrival is nearest its target:

- a clock gate, so that its registers meet the mean of the ungated ones;
- an SRAM clock, 1.2 ns ahead of that mean, which covers the macros' input
  hold and gives the time to the read paths;
- a tile clock, ahead by the mean clock arrival at the tile's port
  registers at the slow corner, so that the tile's registers line up with
  the top's. The tile's abstract step measures that arrival on its routed
  database, at the slow and fast corners (``tf_tile_clock.txt``), and the
  top's flow reads it.

The SRAM lead is set from the input hold at both corners. The hold of the
address, data and enable pins is up to 1.02 ns at the slow corner for the
slews seen here, and 0.48 ns at the fast one. With the 0.05 ns of hold
uncertainty and the flow's 0.1 ns margin, a register next to the macro
needs a lead of about 1.2 ns less its own clock-to-output at the slow
corner, and the lead shrinks with the tree at the fast corner, about as the
hold does. The address and data paths lose what the read paths gain. On
top-r12 they had 5.0 ns of setup slack and the read paths 1.4 ns, so the
lead costs them nothing that matters. With the lead of 0.7 ns, top-r12
ended with 2,153 hold buffers, 1,008 of them on SRAM pins. With 1.2 ns and
the second move below, top-r13 ends with 1,408, and 12 on SRAM pins. The
rest mend register-to-register paths between clock gates' branches.

The tile's lead is a slow-corner figure, and the tile's tree and the top's
scale alike with the corner, since both are chains of the same buffer.
Flat timing adds what the tile's view cannot show. It derates the tile's
own tree by the SDC's 5%, while the view folds that tree into its check
arcs, where the top's cell derate does not reach. The context bus into a
tile therefore reads about 40 ps less hold in flat timing than in the
top's sign-off at the fast corner, and the top's flow keeps 0.1 ns of hold
margin on every path, which covers it.

The first move is made before the long clock wires are buffered. On
top-r12 the repeaters then left the tiles 0.5 ns short of their lead, some
SRAMs 0.5 ns late and the registers of the road buffer's head gate 0.9 ns
late, which made the head-to-address path the top's worst. Each pin is
therefore moved a second time once the wires are buffered, from the head
of its repeater chain to the net whose arrival is earlier than its target
by the chain's delay, because its new wire gets repeaters of about the
same length. The old chain is removed and the wires are buffered again.

A pin is never moved onto a net that already drives eight, because the
fanout limit holds on clock nets too. A lockup latch that the builder hangs
on a trunk net far from its driver is moved to the nearest leaf net of the
ungated tree. Every clock net is then held to 500 um of wire between
buffers, which are kept off sg13g2_buf_16, since the stock limit of
1,388 um, taken from the Liberty slew,
left a leaf net 2 mm wide in the road input block at 328 ps of slew at the
typical corner (limit 150 ps, run top-v2). Hold is then repaired with both
corners loaded.

Sign-off holds the top's port registers within 0.5 ns of the mean clock
arrival of all the top's flops, the mean from which the port budgets
count, at every corner. They are the 128 road input words, the 128 track
output words and the few control, BIST and scan tail registers on port
paths, and the clock gates whose enable comes from ``track_ready``: the
output gate, whose registers are the track output words, and the two gates
of the merge's centre stage. The gate and its words can both lie near the
mean only if the branch between them is short, and the builder's branch,
split for fanout, takes 0.95 to 0.97 ns at the slow corner with placement
estimates (run top-r18; Clock trees of release 1.1, Port registers).
``flow/tf_top/port_clocks.tcl`` therefore builds that branch again before
the gates are moved: one sg13g2_buf_16 beside the gate, the kit's weakest
clock driver, then sg13g2_buf_16 above groups of eight leaves, and leaves
of sg13g2_buf_8 for groups of eight registers split by place, which takes
0.77 ns. At best the gate then lies half of that before the mean and its
words half of it after.

The port registers' clocks are then moved with delay cells
(sg13g2_buf_1, sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1, and
sg13g2_buf_4 last ahead of a gate's or register's own clock pin). After
the macro moves and the slew sizing, the tree stage brings them within
0.40 ns of their own mean with placement estimates, which draws the road
input words, early on the builder's leaves near the clock's entry, toward
the rest. The ECO then judges them against the mean of all flops on its
extracted wires, which come within 3 ps of sign-off's mean: a delay cell
of the tree stage ahead of a port register more than 0.40 ns late comes
out, and a port register more than 0.40 ns early gets delay cells. On
top-r18 that took out the two cells ahead of the output gate, and sign-off
read 0.433 ns at the slow corner (run top-s21). The ECO balances between
its setup repair and its hold repair, which mends the hold that an earlier
clock takes from the next flop of a scan chain.

Floorplan and routing
~~~~~~~~~~~~~~~~~~~~~

Neighbouring SRAMs in a row stand 28.8 um apart, and hard blockages keep
cells out of the gaps. With 4.8 um gaps no vertical wire could cross a
macro row but in the centre region, and global routing overflowed over the
second row (run top-r5). The top routes signals on Metal2 to Metal5 with
layer adjustments of 0.35, 0.1, 0.1 and 0.05, and the tile on Metal2 to
Metal4 with 0.65, 0.15 and 0.15. Both flows hold every net to 0.75 ns of
slew, well under the kit's 2.5 ns, and fill with ``sg13g2_fill_1`` and
``sg13g2_fill_2`` only, because the decap cells break rule M1.b.

Placement starts from the floorplan's netlist, at 58.5% of the tile core in
run tile-r5. Timing-driven global placement adds port and repair buffers
(62.2%), the clock tree and hold repair 8.6 points, and routing 0.2, so
the routed tile stands at 70.9%, with 21% more cell area than at the start.
A tile that starts at the specification's 58% plus the point allowed and
grows as much routes at 59 x 1.21 = 71.5%. The floorplan check therefore
holds the start to 57 to 59% and the routed tile to 57 to 72%. A routed
tile above 72% has a tree or repair larger than the one that routed clean
on Metal2 to Metal4, and it is looked at before the top takes it. The top
has no utilization target, and its cells are held below the placement
density of 60% of the core less the macros at every stage (16.8% after
global placement and 20.8% routed in top-r12).

Rows are cut 2.4 um from a macro's sides and 2.5 um from its top and
bottom edges. With 1.0 um the row under each road buffer macro kept its
n-well 1.79 um from the macro's, against the 1.8 um of rule NW.b1, which
gave 1,040 markers in run top-s3. The check holds the rows to the same
keep-outs.

Power grid
~~~~~~~~~~

The top's supply pins are its TopMetal2 straps, which run east-west over
the whole core width (6,690.72 um): 19 of VDD and 20 of VSS, 75.6 um apart
for each net and alternating. The abstract obstructs TopMetal2 between
them, so the chip joins each strap only at its west and east ends, and a
strap carries its share of the current along its length. Fed at both ends
with the current drawn evenly, a strap's worst drop is a quarter of its
current times a quarter of its resistance, I R / 8. TopMetal2 has
0.0145 ohm a square in the technology LEF.

==================================== ========== ==========
figure                               2.2 um     16 um
==================================== ========== ==========
strap resistance, end to end         44.1 ohm   6.06 ohm
I R / 8, VDD, workload (8.2 mA)      45 mV      6.2 mV
I R / 8, VDD, MBIST (10.0 mA)        55 mV      7.6 mV
same, in % of 1.2 V (workload)       3.8%       0.52%
==================================== ========== ==========

The currents are from top-s7 and top-s7-mbist, shared evenly over the
straps. The TopMetal1 stripes below share part of the lengthwise current,
so sign-off read less than the estimate: 2.91% on VDD and 2.74% on VSS for
top-r13's 2.2 um straps fed at their ends, against the top's 2% share, and
0.81% on a copy of the same layout with 16 um straps. TopMetal2 carries no
signals. 16 um straps leave 21.8 um between neighbours, against the 5 um
that the kit asks between wide TopMetal2 lines (TM2.bR), and stay under the
30 um above which it wants slits (Slt.c.TM2).
Sign-off feeds each strap at three points across each end
(``power.sources`` in the top's sign-off configuration, written by
``scripts/power_sources.py``).

Antennas at the tile edge
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's abstract of the tile carries no gate or diffusion areas, so
neither the top's repair nor sign-off's antenna check could see the tile's
gates on a net that enters it, or its driver on a net that leaves it. Both
sides of the edge are now covered:

- Before the first global route the top places an ``sg13g2_antennanp``
  diode just outside each tile input pin and beside each top gate that a
  tile output drives (``flow/tf_top/tile_antennas.tcl``), 2,150 diodes on
  top-r12's tree.
- ``make tile-abstract`` gives each signal pin of the tile's LEF the gate
  and diffusion areas of the cells on its net in the tile's layout
  (``scripts/handoff/antenna.py``, the script that annotates the top's
  hand-off LEF). The top's repair at global route and in the ECO stage, and
  sign-off's antenna check, then count the tile's gates. The diodes beside
  the pins stay, since the repair only sees a net once it is routed.

The diodes alone left one net of top-r13 over the limit of the kit's
stricter deck, which counts no driver that only a higher metal joins: the
router had joined the diode beside ``ctx_data[19]`` of ``g_tile[3]`` only
through Metal4, so the Metal3 wire reached the tile's gate unprotected
(ratio 657 against 200). ``check_antennas`` on that database, with the
annotated tile LEF's areas set on the tile's pins, reports the same net
(cumulative ratio 791 at Metal3) and two more that the strict deck passes,
so the top's repair now sees such nets. The strict deck is run on the final
GDS of both levels (``make antenna-strict``).

The router can still join every diode of a net above the layer that breaks
the rule. On top-r14 the ECO's five diode rounds left one top net over the
limit, a 427 um Metal2 run into ``u_dispatch/ctx_data[18]``, whose ten
diodes had all been joined from Metal3 (ratio 341, the only failure of
sign-off run top-s8). A gate still over the limit after the diode rounds now
gets an ``sg13g2_buf_8`` in front of it (``flow/tf_top/antenna_buffers.tcl``):
the long wire ends at the buffer's input, whose gate area is over three
times a flop input's, and the buffer drives the old gate by a short wire.
That path had 4 ns of setup slack.

The strict deck reads a routed net's ratio up to 2% above
``check_antennas``: the cells' gate areas agree between their LEF and GDS,
and the difference lies in the metal that each tool counts. On top-r18,
``ctx_data[284]`` read 200.6 in the deck against 196.7, and four more nets
200.1 to 200.5 against 199.3 to 199.8. The top's repair therefore works to
the kit's limits less 10% (``flow/tf_top/antenna_margin.tcl``), at global
route and in the ECO. The kit's metal rule is cumulative
(``ANTENNACUMAREARATIO`` 200), which ``repair_antennas -ratio_margin``
does not scale, so the margin is set by lowering each layer's cumulative
limit in the database for the repair and restoring it before any report or
write. The ECO's diode rounds run on every net of the routed top to those
limits until a round adds no diode, and the antenna buffers work to them
too; its last ``check_antennas`` reads the kit's limits.

Parasitics and the ECO
~~~~~~~~~~~~~~~~~~~~~~

The platform's per-unit wire values were fitted on small blocks. On the
routed top they read Metal5 at 0.086 fF/um, where sign-off's extraction
gives about 0.22 fF/um, and the lower metals at up to 2.5 ohm/um, where it
gives about 1. The flow therefore misjudged the top's millimetre nets both
ways: a detour through nine buffers read 1.4 ns at global routing and
4.1 ns at sign-off, and the long clock wire into a moved clock gate read
0.24 ns slower than at sign-off, which hid 0.26 ns of hold (run top-v2 on
top-r10). The top's flow now takes Metal2 to Metal5, and the estimate for
unrouted nets, from a least-squares fit of that extraction
(``scripts/rc_fit/fit_layer_rc.py``, output ``flow/tf_top/layer_rc_fit.tcl``).

.. list-table:: Wire values fitted to sign-off's extraction of top-r10 (typical corner)
   :header-rows: 1

   * - layer
     - share of wire
     - R (ohm/um)
     - C (fF/um)
     - platform R
     - platform C
   * - Metal2
     - 11%
     - 1.09
     - 0.145
     - 2.54
     - 0.169
   * - Metal3
     - 41%
     - 0.90
     - 0.212
     - 1.54
     - 0.183
   * - Metal4
     - 9%
     - 0.74
     - 0.179
     - 0.63
     - 0.166
   * - Metal5
     - 39%
     - 0.96
     - 0.223
     - 0.68
     - 0.086

The capacitance fit is within -16% and +18% on four nets in five; the
resistance fit is looser (-74% to +37%), since a net's sum of resistors also
holds its vias. Sign-off reads 12% more capacitance at the slow corner and
12% less at the fast one, and the same resistance, so the flow scales the
capacitance the same way (``flow/tf_top/layer_rc.tcl``).

The same fit on the release layout (top-r14 after its ECO, against the
typical SPEF of sign-off run top-s9, 16,932 nets) gives capacitance within
2% of the top-r10 values on every layer (Metal2 0.148, Metal3 0.215, Metal4
0.177, Metal5 0.223 fF/um) and resistance within 8% (1.02, 0.91, 0.68 and
1.00 ohm/um), with the same spread over nets
(``runs/excerpts/rc_fit_top_r14.txt``). The flow's values were therefore
left as they are. The stock detailed
placement step reads the platform's values again after the design, so the
top's hook there reads its own once more. The top's flow also keeps 0.1 ns
of hold margin and 15% of slew margin, because sign-off found hold 0.29 ns
and an SRAM data pin's slew 20% worse than the flow's last estimate on
top-r10.

``make top-eco`` (``flow/tf_top/eco.tcl``) repairs the routed top in a flow
variant of its own, and sign-off and the project's checks read that
variant. It extracts the routed wires with the platform's OpenRCX rules,
scaled per corner as above, splits any clock net with more than eight
sinks, moves stray lockup clocks to a leaf net, repairs setup and then hold
to the flow's margins (0.1 ns each), with no hold buffer allowed to take a
path's setup below its margin, legalizes only the new and resized cells,
routes their nets
again and runs up to five rounds of diode repair to the antenna limits less
10% (Antennas at the tile edge). It runs no
``repair_design``, because the resizer has no parasitics for the nets that
the edits create and takes wire load models for them: on top-r12 that
left slews of up to 2.6 ns and setup at -0.028 ns after routing.

The extractor rewrites every wire of the database in driver order, and the
detailed router reads such wires back with diagonals at turns (DRT-1010)
and, after a path's second via, on the wrong layer. Extraction therefore
runs in a child process on the database file, and the stage stops if any
wire is found in extraction order before routing. On top-r12 the ECO split
four clock nets with eight buffers, mended the two antenna nets, and ended
at +0.003 ns setup and +0.050 ns hold by its own extraction, in two
detailed routes of about four minutes each. Sign-off run top-s5 on that
layout ends in SIGNOFF PASS.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4f0873a, the last change that the first full
pass called for (the late ``trk_ready`` path in ``tf_enum``, and the
assertions that a gate-level neighbour in scan mode would trip). From here an RTL change needs a reason
from a report, a review finding or a failing test, and CI runs the coverage
check with the bench.
