Runs
====

One row per run of a level's flow that decided something. WNS and TNS are
setup at slow_1p08V_125C with ideal clocks unless the stage says otherwise,
hold is the worst hold slack at the same point, and area is the standard
cell area. Rows marked sign-off are from a whole ``signoff run`` of the
routed database (extracted parasitics, propagated clocks, every mode and
corner), and their hold is the worst over the corners.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile-r2
     - tf_tile
     - detailed placement
     - -0.564
     - -32.92
     - 0.098
     - not run
     - not run
     - 828,006
     - ``tile_place.rst``
   * - tile-r3
     - tf_tile
     - detailed placement
     - 0.000 (worst +0.142)
     - 0.000
     - 0.098
     - not run
     - not run
     - 720,145
     - ``tile_place.rst``
   * - top-r1
     - tf_top
     - detailed placement
     - -3.515
     - -142.2
     - -0.760
     - not run
     - not run
     - 4,934,948 with macros
     - ``top_place.rst``
   * - top-r2
     - tf_top
     - detailed placement and setup repair
     - 0.000 (worst +0.132)
     - 0.000
     - -0.765
     - not run
     - not run
     - 5,018,410 with macros
     - ``top_place.rst``
   * - top-r3
     - tf_top
     - detailed placement and setup repair, scan flops in
     - -0.041
     - -0.110
     - -0.658
     - not run
     - not run
     - 5,103,012 with macros
     - ``top_place.rst``
   * - tile-r4
     - tf_tile
     - GDS, sign-off tile-s1
     - -0.135 (sign-off)
     - --
     - --
     - 0
     - 0 (DRT); sign-off drc passed
     - 820,969
     - ``tile_route.rst``
   * - tile-r5
     - tf_tile
     - GDS, sign-off tile-s2 and tile-s3 (SIGNOFF PASS)
     - +0.288 (sign-off)
     - 0.000
     - +0.040 (fast)
     - 0
     - 0
     - 829,408
     - ``tile_route.rst``
   * - top-r4
     - tf_top
     - global route, stopped
     - 0.000 after the tree
     - --
     - --
     - about 4,000
     - not run
     - --
     - ``top_route.rst``
   * - top-r6
     - tf_top
     - global route, stopped
     - -0.14 after the tree
     - --
     - +0.04 after the tree
     - about 100 after 15 rounds
     - not run
     - --
     - ``top_route.rst``
   * - top-r7
     - tf_top
     - global route, stopped
     - -0.14 after the tree
     - --
     - +0.04 after the tree
     - 72
     - not run
     - --
     - ``top_route.rst``
   * - top-r9
     - tf_top
     - GDS, sign-off top-s1
     - -0.506 (sign-off)
     - -16.99
     - -0.140 (slow), -0.095 (fast)
     - 0
     - 0 (DRT); sign-off drc not finished
     - 7,098,312 with macros
     - ``top_route.rst``, ``signoff.rst``
   * - top-r10
     - tf_top
     - GDS, sign-off top-s3
     - -1.002 (sign-off)
     - -3.621
     - -0.255 (slow), -0.094 (fast)
     - 0
     - 1,040 NW.b1 (sign-off)
     - 705,872
     - ``top_route.rst``, ``signoff.rst``
   * - top-r11
     - tf_top
     - detailed routing, stopped
     - +0.002 at placement
     - 0.000
     - --
     - 0
     - not run
     - --
     - ``top_route.rst``
   * - top-r12
     - tf_top
     - GDS, sign-off top-s4
     - +0.019 (sign-off)
     - 0.000
     - +0.015
     - 0
     - 0 (sign-off)
     - 715,186
     - ``top_route.rst``, ``signoff.rst``
   * - top-r12 ECO
     - tf_top
     - GDS, sign-off top-s5, SIGNOFF PASS
     - +0.003 (sign-off)
     - 0.000
     - +0.046
     - 0
     - 0 (sign-off)
     - 715,614
     - ``top_route.rst``, ``signoff.rst``
   * - tile-r6
     - tf_tile
     - GDS, sign-off tile-s5 (SIGNOFF PASS); same DEF and views as tile-r5
     - +0.288 (sign-off)
     - 0.000
     - +0.040 (fast)
     - 0
     - 0
     - 829,408
     - ``tile_route.rst``
   * - top-r13
     - tf_top
     - GDS and ECO, sign-off top-s6 (stopped) and top-s7 (SIGNOFF PASS)
     - +0.108 (sign-off)
     - 0.000
     - +0.081 (fast)
     - 0
     - 0 (sign-off)
     - 715,001
     - ``top_route.rst``, ``signoff.rst``, ``hierarchy_timing.rst``
   * - tile-r7
     - tf_tile
     - GDS, release build (``make signoff`` at f31156a, 12 threads), sign-off tile-s6 and tile-s7 (release, SIGNOFF PASS); same DEF and views as tile-r6, LEF with antenna areas
     - +0.288 (sign-off)
     - 0.000
     - +0.040 (fast)
     - 0
     - 0
     - 829,408
     - ``release_build.rst``, ``signoff.rst``
   * - top-r14
     - tf_top
     - GDS and ECO, release build (f31156a, 12 threads; ECO again at 5b316dd), sign-off top-s8 (antenna), top-s9 and top-s10 (release)
     - +0.110 (sign-off)
     - 0.000
     - +0.082 (fast)
     - 0
     - 0 (sign-off)
     - 715,295
     - ``release_build.rst``, ``signoff.rst``, ``hierarchy_timing.rst``
   * - tile-r8
     - tf_tile
     - GDS, one ``make signoff`` from a clean checkout of faf570b (12 threads), sign-off tile-s8 and tile-s9 (release, SIGNOFF PASS); DEF, netlist, views and LEF of tile-r7 byte for byte
     - +0.288 (sign-off)
     - 0.000
     - +0.040 (fast)
     - 0
     - 0
     - 829,408
     - ``release_build.rst``, ``signoff.rst``
   * - top-r15
     - tf_top
     - GDS and ECO, the same ``make signoff`` at faf570b, sign-off top-s11 (``rebuilt`` alone), top-s12 and top-s13 (release, SIGNOFF PASS); DEF, database and netlist of top-r14 byte for byte
     - +0.110 (sign-off)
     - 0.000
     - +0.082 (fast)
     - 0
     - 0 (sign-off)
     - 715,295
     - ``release_build.rst``, ``signoff.rst``
   * - tile-r9
     - tf_tile
     - GDS, ``make signoff`` in a clean checkout of 65f4710 (12 threads), trees built from their loads; sign-off tile-s10 (SIGNOFF PASS); placement of tile-r8 byte for byte
     - +0.347 (sign-off)
     - 0.000
     - +0.027 (fast)
     - 0
     - 0
     - 760,032
     - ``clock_trees.rst``, ``signoff.rst``
   * - top-r16
     - tf_top
     - GDS and ECO, the same ``make signoff``; sign-off top-s14 (FAIL: port skew 0.602 ns against 0.5, and ``rebuilt``)
     - +0.164 (sign-off)
     - 0.000
     - +0.076
     - 0
     - 0 (sign-off)
     - 662,570
     - ``clock_trees.rst``, ``signoff.rst``
   * - tile-r10
     - tf_tile
     - GDS, the build steps of ``make signoff`` in a clean checkout of d4443ff (12 threads); lead file as tile-r9's; no sign-off run
     - --
     - --
     - --
     - 0
     - 0
     - --
     - ``signoff.rst``
   * - top-r17
     - tf_top
     - GDS and ECO, the same build; crossing check top-s17 (structure and crossings pass)
     - +0.164 (ECO, slow)
     - 0.000
     - +0.092 (ECO, fast)
     - 0
     - 0
     - --
     - ``signoff.rst``
   * - tile-r11
     - tf_tile
     - GDS, the tile's build steps of ``make signoff`` in a clean checkout of e3bff20 (12 threads); lead file as tile-r9's (1.5532 / 0.6866 ns); sign-off tile-s11 (SIGNOFF PASS)
     - +0.347 (sign-off)
     - 0.000
     - +0.027 (fast)
     - 0
     - 0
     - 760,032
     - ``clock_trees.rst``, ``signoff.rst``
   * - top-r18
     - tf_top
     - GDS and ECO; synthesis to placement at e3bff20 by the build steps of ``make signoff``, tree stage to GDS at 5366206 (12 threads), port branch built again and port registers balanced; ECO of 5366206: sign-off top-s19 and top-s20 (FAIL: port skew 0.687 ns, and ``rebuilt``); ECO of 65c5ce9: top-s21 on a copy and top-s22 (SIGNOFF OPEN, ``rebuilt`` pending; port skew 0.433 ns)
     - +0.117 (sign-off)
     - 0.000
     - +0.077 (fast)
     - 0
     - 0
     - 662,303
     - ``clock_trees.rst``, ``signoff.rst``
   * - tile-r12
     - tf_tile
     - GDS, the tile's build steps of one ``make signoff`` from a clean checkout of 8da33b2 (empty build folder, 12 threads); DEF, database and netlist of tile-r11 byte for byte; sign-off tile-s12 (SIGNOFF PASS)
     - +0.347 (sign-off)
     - 0.000
     - +0.027 (fast)
     - 0
     - 0
     - 760,032
     - ``signoff.rst``
   * - top-r19
     - tf_top
     - GDS and ECO, the same ``make signoff`` at 8da33b2, antenna repair to the limits less 10% at global route (497 jumpers, 55 diodes) and in the ECO (101 diodes in two rounds); sign-off top-s23 (SIGNOFF OPEN, ``rebuilt`` pending; port skew 0.417 ns); strict antenna deck passes (worst top net 180.1)
     - +0.045 (sign-off)
     - 0.000
     - +0.088 (fast)
     - 0
     - 0
     - 662,902
     - ``signoff.rst``
