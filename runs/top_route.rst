Top clock tree and routing, runs top-r4 to top-r9
=================================================

All four runs start from a clean synthesis of ``tf_top`` with the routed
tile's views (tile-r5), 7 or 8 threads.

Run top-r4 placed the top with stitched chains and the flow SDC's slew cap
of 0.75 ns. The cap removed the 1.3 to 1.4 ns slews on the long dispatch
nets that top-r3 had left: setup at the slow corner went from -0.307 to
+0.307 ns at placement, with no other change. The stock clock tree then
balanced the macros' insertion delays with chains of delay buffers::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 1460 delay buffers

the longest a chain of 147 from the clock port to the register tree's root.
Built with ``-no_insertion_delay`` the tree had none, but the 31 clock gates
hang on the macro tree, as long as the register tree, so the gated
registers came late::

    Mean clock arrival of 1487 ungated registers 3.570 ns, of 3635 gated ones 4.886 ns

and hold repair met -2.3 ns at scan inputs from ungated to gated
registers. ``flow/tf_top/macro_clocks.tcl`` now moves each gate's clock pin
up its branch until its registers meet the ungated mean (3.538 ns after the
move), and the SRAM and tile clock pins to their leads (plan, Clock tree).
Hold repair then added 2,042 buffers and met hold, with setup at 0.000.
Global routing overflowed by about 4,000 over the second SRAM row, on nets
of the dispatch and the road buffer between channels A and B, whose only
vertical way was the centre region. Halving the Metal2 adjustment changed
nothing there.

Run top-r6 sets the SRAM neighbours 28.8 um apart with hard blockages in
the gaps. The first try cut rows 14.4 um from every block, which left no
room for a grid stripe between tiles 2 and 3 (``PDN-0179 Unable to repair
all channels``), so only the gaps are blocked. Placement met setup
(+0.006 ns) and the tree's hold repair added 2,268 buffers. Overflow fell
from about 4,000 to 1,164 after five rounds and to about 100 after fifteen,
all horizontal, where channel A meets the centre region east of constant
macro 2. The router then took the double-spacing rule off the clock nets a
few at a time and restarted, over 120 rounds in all.

Run top-r7 builds the clock nets without that rule. Global routing then
ended after 30 rounds with 72 of overflow (Metal3 22, Metal5 48), but the
stock step's incremental routes after repair stop on any overflow::

    [ERROR GRT-0116] Global routing finished with congestion.

and with the repairs skipped the same error came after power recovery.
The cause of the stubborn overflow was found there: ORFS applies the layer
adjustments (``FASTROUTE_TCL``) at the floorplan only, so the Metal3 and
Metal5 reductions set after top-r6 had never reached the router.

Run top-r8 uses the top's own routing step (``flow/tf_top/global_route.tcl``),
which sets the adjustments again and allows congestion on every route.
Global routing ended with no overflow at all. Without repair, setup was
-0.46 ns and hold -0.18 ns at global routing, so the run was stopped in
detailed routing. Run top-r9 adds repair_design and repair_timing with
incremental routes to that step: setup +0.03 ns and hold +0.05 ns at global
routing, 613 antenna violations mended by diodes before detailed routing,
and then four rounds of antenna repair and detailed routing, each ending
with no violations, about 70 minutes in all at 8 threads. The final database has
32,867 cells (19,004 without buffers) at 71.6% of the core less the macros.

=================================== ========== ========== ========== ==========
figure                              top-r4     top-r6     top-r7     top-r9
=================================== ========== ========== ========== ==========
setup WNS at placement, slow (ns)   +0.307     +0.006     +0.006     +0.006
hold WNS at placement, slow (ns)    -0.670     -0.678     -0.678     -0.678
hold buffers at the tree            2,042      2,268      2,268      2,268
setup WNS after the tree (ns)       0.000      -0.14      -0.14      -0.14
GRT overflow after 5 rounds         3,971 V    962 V,     --         0
                                               202 H
GRT overflow at the end             not ended  not ended  72         0
setup / hold at GRT after repair    --         --         --         +0.03 / +0.05
DRT violations at the end           --         --         --         0
=================================== ========== ========== ========== ==========

The sign-off run of top-r9 (top-s1) is in ``signoff.rst``.

Run top-r10 stitches each top scan segment after its tail flop, places the
lockup latches beside the pins they drive, and reads 12% more wire
capacitance at the slow corner and 12% less at the fast one, as sign-off
does. Global routing ended with no overflow, setup -0.12 ns and hold
+0.03 ns after repair, and detailed routing with no violations after its
antenna rounds. The final database has 71.7% utilization of the core less
the macros and 18,991 cells without buffers. Its checks are run top-v2 in
``signoff.rst``.

Runs top-r11 and top-r12
------------------------

Top-s3 left four classes of misses on top-r10, and reading their paths
gave a cause for each:

- The last lockup of each chain reached its tail flop, a few microns away,
  through nine buffers placed across 4 mm of the die. Timing-driven global
  placement buffers long nets before the hook that moves the scan link
  cells runs, so the moved cells kept repeaters placed for their old
  positions. At global routing the flow read that detour at 1.4 ns, and
  sign-off at 4.1 ns.
- The hold misses are scan inputs of the track merge fed from the dispatch,
  whose clock gate was moved up to a trunk net over a long wire. The flow
  read that wire 0.24 ns slower than sign-off did.
- The flow's wire values are the platform's. Fitted against sign-off's
  extraction of top-r10 (17,182 nets of 50 um or more), Metal5 carries
  0.22 fF/um against the platform's 0.086, and Metal2 and Metal3 about
  1 ohm/um against 2.5 and 1.5. Both errors above come from that.
- The clock slew miss is a leaf net 2 mm wide in the road input block,
  below the stock 1,388 um limit of the clock net repair. The SRAM slew
  miss is a data pin whose net the flow judged just inside the limit.

Run top-r11 started at global placement with the fitted values, the buffer
chains on moved cells taken out (93 buffers, 24 tie cells moved), clock
wires held to 500 um, 0.1 ns of hold margin and 15% of slew margin. Its
first report at placement showed setup -0.887 ns where the placement hook
had printed +0.010 ns. The stock detailed placement step reads the
platform's wire values after the design, so the hook judged with the old
values, and now reads the top's own again. Top-s3's DRC result (rule NW.b1
under the road buffer macros) then called for a new floorplan, so top-r11
was stopped in detailed routing and top-r12 started from the macro
placement with rows cut 2.5 um from each macro.

Top-r10's placement figures are the hook's, read with the platform's wire
values. Those of top-r12 are read with the fitted ones.

=================================== ========== ==========
figure (flow's own estimates)       top-r10    top-r12
=================================== ========== ==========
setup WNS at placement, slow (ns)   -1.344     +0.013
hold WNS at placement, slow (ns)    -0.675     -0.674
setup / hold after the tree (ns)    -1.47 /    -0.05 /
                                    +0.04      +0.09
GRT overflow at the end             0          0
setup / hold at GRT after repair    -0.12 /    -0.03 /
                                    +0.03      +0.10
=================================== ========== ==========

Detailed routing of top-r12, with its antenna rounds, took 69 minutes at 8
threads against 167 for top-r10, and ended with no violations but two nets
over the antenna ratio, which the last diode round did not mend. The final
database has 71.8% utilization of the core less the macros and 18,975 cells
without buffers. Its sign-off run is top-s4 in ``signoff.rst``: setup,
hold, clock slew and DRC now pass, and the two antenna nets and four clock
buffers with a fanout of 16 remain.

=================================== ========== ==========
sign-off figure                     top-s3     top-s4
                                    (top-r10)  (top-r12)
=================================== ========== ==========
setup WNS, slow (ns)                -1.002     +0.019
hold WNS, slow / fast (ns)          -0.255 /   +0.124 /
                                    -0.094     +0.015
worst clock slew, typical (ps)      328        139
worst SRAM pin slew, slow (ns)      0.712      0.502
NW.b1 markers                       1,040      0
antenna nets over the ratio         0          2
clock buffers over fanout 8         0          4
=================================== ========== ==========

The ECO stage (``make top-eco``) then repaired the routed top-r12 with its
own extraction: eight buffers split the four clock nets of fanout 16, setup
repair swapped one pair of pins, four hold buffers went in, and the two
antenna nets took diodes. Its two detailed routes, the second after the
antenna round, took 226 and 219 s at 8 threads, with no violation left. A first try,
which also ran ``repair_design``, added 22 buffers on nets that the resizer
judged by wire load models and ended at -0.028 ns setup with slews of up to
2.6 ns, so the stage no longer runs it. Sign-off run top-s5 on the result
ends in SIGNOFF PASS.

Top-r13: leads from both corners, a second move, tile edge diodes
-----------------------------------------------------------------

Top-r13 is the top built again, with tile-r6, from commit d85f62d. Its ECO
stage is that of commit 56feaaf. The clock script was corrected later
(commit 68eec94, record ``signoff.rst``), so a build of the current tree
differs from top-r13 in the repeaters before the ``scan_out`` ports, which
top-r13's ECO restores. Synthesis, floorplan and placement are those of
top-r12 (28,986 cells at placement). Four things changed, each from a
finding on top-r12 (design review, rows 31 to 33):

- The SRAM lead went from 0.7 to 1.2 ns, from the macros' input hold at
  both corners with the uncertainty and the margin.
- Tile, SRAM and clock gate pins are moved a second time once the clock
  nets are buffered. On top-r12 the repeaters of the first move left the
  tiles 1.29 to 1.41 ns ahead of the register mean instead of 1.9 ns, and
  the head gate's registers 0.9 ns late, which made the head-to-address
  path the worst of the top.
- A diode stands beside each tile input and each gate that a tile drives,
  2,150 in all, because the strict antenna deck found 267 tile input nets
  over the ratio on top-r12's GDS.
- The ECO repairs hold to the flow's 0.1 ns margin and may not take setup
  below its 0.1 ns margin.

After the second move the tree's log reads::

    After the second pass: ungated registers 4.127 ns, gated ones 4.225 ns
      g_const[1].u_sram/u_macro/A_CLK                2.574 ns   -1.553 ns
      g_const[8].u_sram/u_macro/A_CLK                3.097 ns   -1.031 ns
      g_tile[0].u_tile/clk                           2.324 ns   -1.803 ns
      g_tile[1].u_tile/clk                           2.112 ns   -2.015 ns

Global routing ended with no overflow, and repair left +0.12 ns of setup and
+0.10 ns of hold. Detailed routing took 2 h 06 min at eight threads against
1 h 09 min for top-r12, in five antenna rounds (259, 16 and 3 diodes after
the first). Its last violations, a few shorts on Metal2 to Metal5 just
north of the tiles' pin rows where the diodes stand, took about ten
iterations to clear. The ECO added 117 hold buffers and split the same four
clock nets.

Hold buffers are counted as ``sg13g2_dlygate4sd3_1`` cells in the
databases, since the resizer's own count covers only its last pass. Channel
A's figures are the global-route guides' track usage between the two SRAM
rows (``scripts/channel_usage.py``).

=================================== ========== ==========
figure                              top-r12    top-r13
=================================== ========== ==========
SRAM lead, target (ns)              0.7        1.2
SRAM lead after the tree (ns)       -0.02 to   1.03 to
                                    0.60       1.55
tile lead after the tree (ns)       1.29 to    1.80 to
                                    1.41       2.02
hold buffers after the tree         2,057      1,229
hold buffers, final                 2,153      1,408
hold buffers on SRAM pins, final    1,008      12
setup / hold at GRT (ns)            -0.03 /    +0.12 /
                                    +0.10      +0.10
channel A usage, Metal2/3/4/5       43.5/65.6/ 41.6/65.1/
                                    5.6/41.9%  5.3/41.2%
ECO: setup slow, hold fast (ns)     +0.003,    +0.108,
                                    +0.050     +0.081
cells at the final stage            33,442     32,692
antenna diodes                      483        2,505
utilization of the core less macros 71.8%      71.7%
=================================== ========== ==========

The hold buffers that remain mend register-to-register paths between the
branches of the clock gates, whose registers the tree still spreads by
up to 0.4 ns around the mean.
