Timing across the hierarchy, top-s5 to top-r13
==============================================

Flat timing (``make flat-timing``) reads both levels' netlists and sign-off
SPEFs, with every tile instance in place, and is the assembled design's
timing. On tile-s4 and top-s5 it missed setup by 0.131 ns on two paths from
the road buffer's head registers to an SRAM address register, where the
top's sign-off read +0.003 ns, and hold by 0.040 ns at the fast corner on
ten context bus bits into a tile, where sign-off read +0.046 ns from the
tile's views.

Cause of the 1.3%
-----------------

Sign-off and the flow read the standard cell Liberty of the flow platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3 of June 2025).
Flat timing read the kit's own copy (``libs.ref/sg13g2_stdcell/lib``,
revision 0.1.4 of November 2025), whose cells are about 1.3% slower at the
slow corner. The SPEF corner, derates, slews and loads were the same. The
SRAM views of the two folders differ only in the unit of one
``max_capacitance`` line.

::

    platform:  date : "$Date: Fri Jun 13 13:26:46 2025 $"; revision : "$Revision: 0.1.3 $";
    kit:       date : "$Date: Tue Nov  4 18:39:49 2025 $"; revision : "$Revision: 0.1.4 $";

Flat timing now reads the platform's files, as the flow and sign-off do
(``FLAT_LIB_DIR`` names another folder). On the same layouts it then gives
sign-off's setup figure exactly, and the library accounts for 48 ps of the
86 ps hold gap on the context bus (``excerpts/flat_timing_s5_platform_libs.txt``):

====== ========= ============ ============ ============ ============
mode   corner    setup before setup after  hold before  hold after
====== ========= ============ ============ ============ ============
func   slow      -0.131       +0.003       +0.111       +0.156
func   fast      +2.393       +2.437       -0.040       +0.008
shift  slow      +2.654       +2.679       +0.111       +0.156
shift  fast      +5.943       +5.959       -0.040       +0.008
mbist  slow      -0.131       +0.003       +0.111       +0.156
mbist  fast      +2.393       +2.437       -0.040       +0.008
====== ========= ============ ============ ============ ============

The newer revision is the kit's later characterisation, so a design that
meets on the platform's files by 3 ps would miss on the kit's. The margin
for it is taken in top-r13, below.

Views against flat timing
-------------------------

``make view-compare`` (record ``view_compare.rst``) times every tile pin
both ways. The remaining 0.053 ns of hold on ``ctx_data[278]`` at the fast
corner comes from two causes. ``write_timing_model`` drops the 5% derates
while it folds the tile's own tree (0.79 ns at the fast corner) into the
check arcs, and the top's cell derate does not reach a check arc
(0.044 ns). The views were also written with an ideal edge on ``clk``,
while the top's tree brings 0.06 to 0.10 ns of slew at the fast corner,
which makes the tile's tree later (0.039 ns). Data slews give about
0.024 ns back. Neither can be written into a scalar check arc, so the top
keeps the margin instead: its flow and now its ECO repair hold to 0.1 ns,
which covers both.

The lead of the tile clocks was the other part of finding 31. The first
move of the tile pins was made before the long clock wires were buffered,
and the repeaters left the tiles 1.29 to 1.41 ns ahead of the registers'
mean on top-r12, not 1.9 ns, so the tiles' registers came 0.14 ns after
the top's mean at the slow corner (``make report-clock-tree`` on top-s5).
The same repeaters had left the head gate's registers late, which made the
head-to-address path the top's worst.

Top-r13
-------

Top-r13 (record ``top_route.rst``) sets the SRAM lead from the macros' hold
at both corners, moves the tile and gate pins a second time once the clock
nets are buffered, and repairs hold in the ECO to the flow's 0.1 ns margin
without giving up setup. Flat timing on tile-s5 and top-s7 meets in every
mode at both corners (``excerpts/flat_timing_summary.txt``):

====== ========= ============ ============ ===========================
mode   corner    setup (ns)   hold (ns)    select loop, each tile (ns)
====== ========= ============ ============ ===========================
func   slow      +0.108       +0.192       +2.956
func   fast      +2.554       +0.046       +6.058
shift  slow      +2.735       +0.192       +44.640
shift  fast      +5.972       +0.046       +47.742
mbist  slow      +0.108       +0.192       +2.956
mbist  fast      +2.554       +0.046       +6.058
====== ========= ============ ============ ===========================

The worst hold at the fast corner is inside a tile, between two registers
of ``u_track_out`` (tile sign-off reads +0.040 ns there). The worst setup
path is still the road buffer's head to an SRAM address register, now with
0.105 ns more slack, because the head gate's registers are no longer late.
With the kit's later Liberty revision (``FLAT_LIB_DIR`` pointed at the
kit's files) the same flat run misses setup by 0.023 ns at the slow corner
in func (hold stays at +0.016 ns at the fast corner), so the margin taken covers the platform's revision that sign-off
reads but not the kit's newer one. This is listed as a weakness.

Worst path of each group in func mode (the other modes differ only where
shift mode's period applies):

======================== ============ ============ ============ ============
group                    setup slow   hold slow    setup fast   hold fast
======================== ============ ============ ============ ============
SRAM read                +1.891       +3.507       +5.850       +1.160
SRAM address and data    +4.831       +0.256       +6.715       +0.102
context bus              +1.572       +0.480       +5.473       +0.102
track merge              +3.348       +0.483       +6.228       +0.177
input ports              +1.200       +0.325       +3.097       +0.109
output ports             +2.750       +0.491       +3.467       +0.127
scan links               +0.949       +0.301       +2.554       +0.107
======================== ============ ============ ============ ============

Against top-s5 the SRAM read paths gained 0.45 ns and the address and data
paths lost 0.22 ns, as the 0.5 ns of extra lead should, and the context
bus's fast hold went from +0.008 to +0.102 ns.

Release build
-------------

On the release build (tile-s6 and top-s9, ``excerpts/flat_timing_summary.txt``)
flat timing meets in all six runs: setup +0.110 ns at slow in func and
mbist, +2.642 ns in shift, and hold +0.046 ns at fast (inside a tile) and
+0.192 ns at slow. The select loop has +2.956 ns at slow and +6.058 ns at
fast in each tile. By group at slow in func, the worst setup is the scan
links (+0.954 ns), then the input ports (+1.182 ns), the context bus
(+1.533 ns) and the SRAM reads (+1.894 ns), and the worst hold at fast is
the SRAM address and data paths (+0.103 ns). With the kit's later Liberty
revision the same build misses setup by 0.021 ns on one endpoint at slow in
func and mbist, again from ``u_cfg/tile_enable[2]`` to an SRAM address
register (``u_road_buffer/g_sram[3].u_sram/addr_q[6]``), and holds +0.016 ns
at fast (``excerpts/flat_timing_kit_libs.txt``).
