Tile placement, runs tile-r2 and tile-r3
========================================

Run tile-r2 took ``tf_tile`` through detailed placement with ABC's area
script (``ABC_AREA = 1``) in an outline of 1030 x 1402 um, which the cell area
needed at 58%. It met neither the plan nor timing. Synthesis gave 48,134
cells (45,962 without buffers), 6,522 flops and 719,619 um2, and detailed
placement ended at WNS -0.564 ns with 112 failing endpoints. All came from
two structures, the operand selection ahead of the first tree stage in
``tf_param`` (77 endpoints) and ``trk_ready`` into the track queue's read
logic (35)::

    u_param/pending[1] -> u_param/u_dot/level4_q[7]     -0.564 (VIOLATED)
    u_param/pending[1] -> u_param/u_dot/level4_q[15]    -0.551 (VIOLATED)

A trial synthesis with ABC's speed script gave 31,042 cells and 611,094 um2,
15% less area for the same flops. Placed in the four-tile outline of the
plan (1637.76 x 725.76 um, see plan, Size), its only failure was ``scan_en``
to the 6,522 scan-enable pins, timed in one functional cycle (-1.18 ns).
``scan_en`` moves only in shift mode at 50 ns, so the flow's SDC gives it six
cycles, and the sign-off SDCs keep their case analysis.

Run tile-r3 is that configuration from a clean build (8 threads). The
register paths all meet at the slow corner with placement parasitics and
ideal clocks:

============================ ================= =================
figure                       tile-r2           tile-r3
============================ ================= =================
ABC script                   area              speed
outline (um)                 1030.08 x 1402.38 1637.76 x 725.76
cells after placement        52,239            34,330
cells without buffers        --                29,687
cell area (um2)              828,006           720,145
utilization                  58.2%             61.6% (58.5% at start)
WNS / TNS (ns)               -0.564 / -32.92   0.000 / 0.000
worst register path (ns)     -0.564            +0.142
select loop worst (ns)       +2.86             +3.14
============================ ================= =================

The worst path of tile-r3 runs from ``trk_ready`` through the queue
reservation counter of ``tf_enum`` (+0.142 ns), then the first tree stage of
the parameter datapath (+0.47 ns). ``runs/excerpts/tf_tile_place_r3_timing.txt``
holds the report's summary and the select loop's worst path.

The floorplan check passes all ten items on the placed database, and
``signoff run signoff/tf_tile.toml --early`` on it passes lock, sdc,
constrained and exceptions. The clock tree, routing and extraction have not
been run, so the slacks above carry no clock skew and no extracted wires.
