Reports of the assembled design
===============================

The four reports were run again by ``make signoff`` on the release build
(tile-r7 and top-r14 after its ECO, sign-off runs tile-s6 and top-s9), and
``excerpts/report_clock_tree.txt`` and the three files after it now hold
that run. Its main figures:

- clock tree: mean insertion delay of the top's registers 3.922 ns at slow
  and 1.697 ns at fast, of the tiles' registers 3.882 and 1.733 ns; SRAM
  clock pins lead the top's registers by 1.262 ns and the tile pins the
  tiles' registers by 1.821 ns at slow;
- full scan: every register of both levels on a chain, 6,522 in each tile
  and 31,226 on the top's eight chains (its flops, the tiles' and the 16
  lockups), none off a chain;
- clock gating: 4,931 of a tile's 6,522 flops (75.6%) and 3,635 of the
  top's 5,122 (71.0%) behind a gate;
- size: 12,760 cells synthesized and 35,229 after the ECO at the top, of
  them 1,397 hold buffers, 1,957 clock tree cells and 2,556 antenna cells.

The first run on this build stopped in the size report, which knew no kind
for the ECO's antenna buffer; it counts as a repair buffer now. The tables
below are from the first runs, on tile-r5 and top-r12 after its ECO.

We ran the four reports of ``scripts/reports.mk`` on the current layouts:
tile-r5, signed off as run tile-s4, and top-r12 after ``make top-eco``,
signed off as run top-s5. The clock tree, scan and gating reports read the
sign-off netlists of both levels (``build/signoff/*/layout/final.v``), and
the clock tree report also the sign-off SPEFs of the slow and fast corners.
The size report reads the flow's database of each stage
(``build/flow/tf_*/results/ihp-sg13g2/*/{base,eco}/*.odb``). The tables
below are from ``excerpts/report_clock_tree.txt`` and the three files
after it.

============================ ========== ============================================
target                       run time   result
============================ ========== ============================================
``report-clock-tree``        187 s      both corners, 1.8 GB each
``report-scan``              26 s       4 tile chains, 8 top chains, every register on one
``report-gating``            17 s       74.8% of all flops behind a gate
``report-size``              25 s       12,760 cells synthesized, 33,908 after the ECO
============================ ========== ============================================

Every target has a ``-selftest`` twin, and each was seen to fail on its bad
input with the expected message:

- ``report-clock-tree-selftest`` (100 s) cuts the top's clock gates out of
  the timing graph, and the registers behind them have no clock arrival.
- ``report-scan-selftest`` takes one tile flop off its chain
  (``stage_hits[0][0]``), and the report names it as on no chain and
  without a reason.
- ``report-gating-selftest`` turns one leaf buffer of the tile's clock tree
  into an XOR gate, and the report finds a clock through logic.
- ``report-size-selftest`` adds a cell with a name that no flow step gives,
  and then a cut line, to a dump, and both are refused.

Clock tree
----------

The report loads the design exactly as flat timing does (same Liberty,
netlists, parasitics and checks), in func mode with propagated clocks, one
sta session per corner. Arrivals are nominal, with the SDC's derates taken
off, and are for the rising edge at each pin. A tile's ``clk`` pin is
hierarchical, so it is read at the first cell inside the tile on its net,
which adds the tile's own wire from the pin.

====================== ====== ============ =========== ============ ===========
sinks                  count  slow mean    slow skew   fast mean    fast skew
====================== ====== ============ =========== ============ ===========
top registers          5,122  3.907        1.351       1.686        0.594
top clock gates        30     2.872        1.900       1.234        0.804
top lockup latches     16     4.058        0.302       1.748        0.160
SRAM clock pins        13     3.179        0.441       1.366        0.191
tile clock pins        4      2.226        0.081       0.974        0.056
tile registers         26,088 4.045        0.467       1.790        0.221
all registers          31,210 4.023        1.351       1.773        0.594
====================== ====== ============ =========== ============ ===========

- The top's own registers give sign-off's figures of top-s5 to within a
  picosecond (latency 3.908 ns, skew 1.351 ns at the slow corner), which
  count that level's registers only. Flat, the tiles' registers (3.802 to 4.269 ns) lie
  inside the top's spread (3.455 to 4.806 ns), so the skew over all
  31,210 registers is the top's own.
- Within one tile the skew is 0.366 to 0.367 ns at the slow corner, against
  0.361 ns in sign-off run tile-s4 with an ideal clock port.
- The tile clock pins lead the top registers' mean by 1.681 ns at the slow
  corner, where the plan asks for 1.9 ns. The tile's own tree takes
  1.819 ns from the pin to its registers' mean, so the tiles' registers
  come 0.138 ns after the top's mean (0.105 ns at the fast corner).
- The SRAM clock pins lead by 0.728 ns at the slow corner, close to the
  planned 0.7 ns.

Scan chains
-----------

The chains are traced in the netlists from each ``scan_in`` port through
buffers and inverters to the next scan input (``SCD`` of a scan flop,
``D`` of a lockup latch) until a ``scan_out`` port. The top is traced flat,
through the tiles. Each chain must end at the ``scan_out`` of its own
index, every scan flop on it must have its ``SCE`` from ``scan_en``, and a
register on no chain must be listed with its reason in
``scripts/reports/scan_exceptions.txt``.

======== ====== ============= ========================================================
level    chain  length        contents
======== ====== ============= ========================================================
tf_tile  0 - 3  1,630, 1,631  tile flops
tf_top   0      3,904         two tile chains, two lockup latches, 642 top flops
tf_top   1 - 7  3,902, 3,904  two tile chains, two lockup latches, 640 top flops
======== ====== ============= ========================================================

All 6,522 flops of the tile, all 5,122 flops and 16 lockup latches of the
top and all 26,088 flops of the four tiles in the flat top are on a chain,
and no chain has an inverter. The exception list is therefore empty. Chain
0 has two top flops more than the others, because stitching heads its
segment with the two reset synchronizer flops.

Clock gating
------------

Each register's clock pin is followed back through buffers and inverters
to the ``clk`` port. A ``sg13g2_slgcp_1`` on the way puts the register
behind a gate, and any other cell there is an error.

=========== ====== ====== ======= =====
level       flops  gated  share   gates
=========== ====== ====== ======= =====
tf_tile     6,522  4,931  75.6%   23
tf_top      5,122  3,635  71.0%   30
all levels  31,210 23,359 74.8%   122
=========== ====== ====== ======= =====

The top's lockup latches and SRAM clock pins are not behind a gate, and no
register is behind two gates. The plan counts 31 clock gates at the top,
and the netlist of top-r12 has 30.

Size
----

Cells are counted as sign-off counts them: standard cells with antenna
cells and taps, without fill and macros. A cell is synthesized when its
name is in the synthesized netlist, and otherwise sorted by the name that
the flow step gave it (``hold``, ``clkbuf_``, ``clkload``, ``delaybuf_``,
``place``, ``wire``, ``max_cap``, ``rebuffer`` and the like). A name that no
step gives stops the report.

========= ============ =========== ============ =========== ============ ===========
level     synthesized  no buffers  placed       no buffers  routed       no buffers
========= ============ =========== ============ =========== ============ ===========
tf_tile   31,078       28,708      35,055       29,708      38,163       30,195
tf_top    12,760       12,091      28,969       18,910      33,908       18,958
========= ============ =========== ============ =========== ============ ===========

The top's routed count is after the ECO (33,894 before it). Its growth from
12,760 to 33,908 cells is by these kinds:

======================= =========== ========== ========== ========= =========== ========
kind                    synthesized floorplan  placed     CTS       after ECO   change
======================= =========== ========== ========== ========= =========== ========
synthesized logic       12,041      12,041     12,041     12,041    12,041      0
synthesized buffers     669         0          0          0         0           -669
tie cells               50          6,869      6,869      6,869     6,869       +6,819
repair buffers          0           0          9,812      9,934     10,142      +10,142
port buffers            0           0          233        233       233         +233
scan port buffers       0           0          8          8         8           +8
timing repair           0           0          6          19        22          +22
clock tree              0           0          0          1,949     1,957       +1,957
hold buffers            0           0          0          2,057     2,153       +2,153
antenna cells           0           0          0          0         483         +483
taps                    0           0          0          0         0           0
total                   12,760      18,910     28,969     33,110    33,908      +21,148
======================= =========== ========== ========== ========= =========== ========

- The tie cells come from the floorplan's tie fanout repair, one for each
  tied pin. Most of them hold the reset pins of flops without a reset high,
  since every scan flop of the kit has one.
- The repair buffers are placement's electrical repair on the top's long
  nets (``place``, ``wire``, ``max_cap``, ``max_length``, ``load_slew``), the
  largest share of the growth.
- The ECO added 11 cells (eight clock buffers for the split clock nets and
  three hold buffers) and three antenna cells.
- The IHP platform places no tap cells, so that row stays at zero.

The tile grows from 31,078 to 38,163 cells, mostly by 4,832 repair buffers,
2,518 clock tree cells and 1,046 tie cells, and loses its 2,370
synthesized buffers. The size against the estimate and the choice of four
tiles are derived in the plan's Size section.

Not checked
-----------

- The clock tree report reads func mode only. Shift and mbist share the
  tree and differ only by case analysis.
- The scan report checks connectivity and the scan enable, not shifting. The
  shift simulation through every chain is the test of that.
- The size report takes its kinds from instance names, so a flow step that
  reuses a synthesized name would be counted as synthesized.
