Tile view against flat timing, top-s5 and tile-s4
=================================================

Sign-off times the top with each tile as a cell of its Liberty view, and
flat timing reads the tile's netlist and SPEF in its place. On top-s5 the two
part by up to 0.053 ns of hold at a single tile pin (``ctx_data[278]`` of
``g_tile[0]`` at fast, +0.061 ns in the view and +0.008 ns flat). We timed
every tile pin both ways to find where they part and why.

Method
------

``make view-compare`` runs two sta sessions per corner in mode func. The
view session loads the top as sign-off does (top netlist, tile views, top
SPEF), with the flow platform's Liberty and the -55 C SRAM views at fast.
The flat session sources ``scripts/flat_timing.tcl`` unchanged. Inputs are
read at the tile pin (view) or at the cells just inside it (flat), outputs
at the top's own loads in both. At the tile pins the view session matches
top-s5's own slacks within 0.1 ps for setup and 3 ps for hold.

``make view-compare-causes`` then times the tile alone as
``write_timing_model`` did for the views: no derate, ideal ramps at every
port and the flow's SPEF at nominal capacitance. Its base session gives
back every setup and hold arc of both views within 1 ps. Further sessions
add, one at a time, the top's derates, the clock slew and the data slews
that the view session finds at each instance's pins, and sign-off's own
tile SPEF.

The views were those top-s5 read (SHA-256 recorded in its report). The tile
was rebuilt and signed off again as tile-s5 during this work, and its
netlist, SPEFs and views are the same as tile-s4's apart from the SPEF
date, so the figures hold for both.

Result
------

Worst over the four tiles, in ns. A difference is flat minus view at one
pin, taken where the view is the more optimistic.

=================== ======== ======= ======= ============ ===========================
class               corner   view    flat    difference   pin
=================== ======== ======= ======= ============ ===========================
input setup         slow     1.671   1.520   -0.374       g_tile[3] trk_ready
input setup         fast     5.519   5.461   -0.162       g_tile[2] ctx_data[325]
input hold          slow     0.387   0.273   -0.168       g_tile[3] scan_in[2]
input hold          fast     0.061   0.008   -0.077       g_tile[0] trk_ready
clock to output max slow     5.667   5.803   +0.169       g_tile[0] trk_data[44]
clock to output max fast     2.509   2.503   +0.019       g_tile[0] trk_data[107]
clock to output min slow     4.187   4.266   +0.073       g_tile[2] trk_data[32]
clock to output min fast     1.858   1.862   -0.011       g_tile[2] trk_data[63]
=================== ======== ======= ======= ============ ===========================

Every tile pin meets in both. The full table per instance, the clock at
each tile and the causes per pin are in ``excerpts/view_compare.txt``.

Causes
------

Median over the pins of all four tiles, in ns, flat minus view.

=================== ======== ======= ======== ======= ======= ====== ======
class               corner   total   derate   clock   data    tile   rest
                                              slew    slew    SPEF
=================== ======== ======= ======== ======= ======= ====== ======
input setup         slow     -0.197  -0.121   +0.058  -0.162  +0.014 +0.012
input setup         fast     -0.088  -0.055   +0.026  -0.058  -0.008 +0.005
input hold          slow     -0.067  -0.119   -0.063  +0.136  -0.016 -0.009
input hold          fast     -0.022  -0.055   -0.029  +0.048  +0.009 +0.005
clock to output max slow     +0.117           +0.063          +0.052 -0.000
clock to output max fast     +0.002           +0.029          -0.023 -0.005
=================== ======== ======= ======== ======= ======= ====== ======

- Derate (the first hypothesis, confirmed). A view's check arc holds the
  tile's tree latency and data delay, and the top's 5% ``-cell_delay``
  derate does not apply to a check. Flat timing derates the tile's tree late
  for hold and early for setup. On ``ctx_data[278]`` at fast it is 0.044 ns
  of the 0.053 ns gap. Setting the clock derates inside the tiles back to 1
  in the flat session (``VIEW_FLAT_ADJUST=clock_derate``) raises that pin
  from +0.008 to +0.049 ns.
- Clock slew (the second hypothesis, confirmed in part). The views were
  written with no driving cell on ``clk``, and the top's tree brings 0.06 to
  0.11 ns of slew at fast and 0.10 to 0.15 ns at slow. The tile's tree is
  later by up to 0.039 ns at fast and 0.082 ns at slow, which hold loses and
  setup and clock to output gain.
- CRPR is no cause. The common path ends in the top's tree in both ways,
  and ``ctx_data[278]`` gets the same credit (0.020 ns fast, 0.051 ns slow).
- Data slew. The views have no driving cell on the data inputs either. Real
  slews of up to 0.55 ns (fast) and 0.80 ns (slow) make the input paths
  slower, which is the largest setup term (up to 0.335 ns at slow) and
  gives hold back.
- Tile SPEF. Sign-off scales the tile's capacitance by 0.88 at fast and 1.12
  at slow, while both views came from the flow's nominal SPEF. This moves
  clock to output by up to 0.083 ns at slow.

The view keeps the latest arrival for both checks of an output, which costs
nothing here, because each tile output leaves one register. The rest is
larger only on the view's pessimistic side, at ``trk_ready`` (up to 0.23 ns
of hold at slow) and the ``scan_in`` pins.

Not checked
-----------

- Modes shift and mbist were not run (``FLAT_MODE`` selects them). A view
  session in shift mode ran once at fast without error.
- The tile sessions apply the slew of the view session at a tile pin as an
  ideal ramp at the port, the larger of rise and fall for both edges. Their
  clock-to-output values were not held to the views' tables, only the check
  arcs were.
- The flow SPEF of the tile sessions was copied from the rebuilt tile (same
  views to the byte), not from the run that wrote top-s5's views.
- Sign-off itself was not changed. Writing the views with driving cells on
  ``clk`` and the data inputs would take in both slew terms, but the derate
  term needs a margin outside the views, since ``write_timing_model`` drops
  every derate.

Release build
-------------

``make view-compare`` on tile-s6 and top-s9 (``excerpts/view_compare.txt``)
gives the same picture. The views read up to 0.455 ns more setup at a tile
input at slow (``rst_n`` of ``g_tile[0]``) and up to 0.073 ns more hold at
fast, and clock to output up to 0.156 ns later at slow. The tile clock pins
arrive 1.91 to 1.99 ns after ``clk`` at slow and 0.83 to 0.90 ns at fast,
and the clock slew just inside a tile is about 0.04 ns higher than at its
pin in the view.
