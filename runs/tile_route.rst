Tile to GDS, runs tile-r4 and tile-r5
=====================================

Run tile-r4 took ``tf_tile`` from synthesis through scan stitching, the
clock tree, routing and GDS, 8 threads, from a clean build folder. The four
chains were stitched by location after global placement (1,630, 1,631,
1,630 and 1,631 flops). The clock tree added 397 to 405 hold buffers, global
routing had no overflow on Metal2 to Metal4, and detailed routing ended with
no violations in about 10 minutes. The whole sign-off run (tile-s1) then
failed on four causes:

- the sign-off netlist reader stopped on a tie cell and a net of one name::

      final.v:46951: ERROR: Cannot add cell `\_6250__16' because a signal
      with the same name was already created

  which also left 1,047 tie nets without parasitics and stopped gatesim,
  equiv, rtl, structure, crossings, power and ir;
- setup at the slow corner missed by 0.135 ns from ``trk_ready`` to
  ``u_enum/words_committed[4]``, 2.3 ns of logic behind a port that the
  top drives at 60% of the period;
- two pins in the track queue had 2.659 ns of slew (limit 2.507 ns), since
  the kit's Liberty allows 2.5 ns and repair never looked at them;
- the eight scan ports met flops with no buffer between.

DRC and LVS passed, and so did the routing, antenna, grid, clock and
constraint checks.

Run tile-r5 fixed each cause at its source: tie copies get nets named
``*_net`` (``flow/common/tie_fanout.tcl``); ``word_sent`` only selects
between two finished sums in ``tf_enum``; the tile's flow SDC holds every
net to 0.75 ns of slew; and the stitching script keeps a port buffer ahead
of each chain and adds one after it. Its second sign-off run (tile-s2)
failed only on rows that had become stale and on two new findings, both
fixed without touching the layout:

- gatesim of ``test=modes`` on the final netlist stopped on ``tile 0 credit
  above three`` in ``tf_dispatch``: a gate-level tile shifts in scan mode
  and drives scan data on ``ctx_free``. The tile-facing assertions of the
  dispatch and merge stages are now off in scan mode.
- structure read bits 124 to 110 of the track word as constant outputs,
  which the interface specification makes zero. They are listed under
  ``[[allow]]``.

============================== ============== ==============
figure                         tile-r4 (s1)   tile-r5 (s2)
============================== ============== ==============
setup WNS, slow, func (ns)     -0.135         +0.288
cells at the final stage       37,298         38,097
cell area (um2)                820,969        829,101
utilization of the core        70.2%          70.9%
GRT overflow                   0              0
DRT violations                 0              0
sign-off checks failed         16             10 (8 stale rows)
============================== ============== ==============

Utilization rises from 62.2% at placement to 70.9% at the end, most of it
clock buffers (about 1,900 ``sg13g2_buf_16``). The specification sets only
the starting figure (58%), which placement holds.

Tile-r6: one build with the top
-------------------------------

The tile was built again from the commit at which the top's run top-r13
started its chain (e888f2d; no tile input changed up to the commit of
top-r13), so that both levels and their sign-off runs come from one tree.
It took 33 minutes at eight threads, 16 of them in detailed routing. Its
DEF, LEF and the three Liberty views are byte for byte those of tile-r5, so
the RTL freeze and the stitch change after tile-r5 left the tile's layout as
it was, and every tile figure of the earlier records holds for tile-r6.
Only the GDS differs, in its time stamps.

Sign-off run tile-s5 (``--record``, ``runs/excerpts/tf_tile_signoff_s5.txt``)
ends in SIGNOFF PASS with 27 checks passed, setup +0.288 ns and hold
+0.040 ns at the fast corner, as tile-s4. Its mutant draw kills 29 of 30,
one more than tile-s4, through the bench's new ``extremes`` input. The one
survivor, 2 in ``tf_param``, is listed in the verification notes.
