Interface of the track fitter
=============================

The fitter is seen through one clock, one reset, an input stream of roads and
configuration packets, an output stream of track words, and the scan and
memory BIST pins. Everything below is observable at the ports of ``tf_top``
and is enough to verify the design without looking inside it. Bit ranges are
written ``[msb:lsb]``, and ``X[base +: width]`` is the field of ``width`` bits
starting at bit ``base``.

Ports
-----

=============== ===== ======= ===================================================
port            dir   width   function
=============== ===== ======= ===================================================
``clk``         in    1       core clock, 120.24 MHz (8.316 ns), 50 ns in shift
``rst_n``       in    1       reset, active low, asynchronous to ``clk``
``road_valid``  in    1       input word valid
``road_ready``  out   1       input word accepted when high with ``road_valid``
``road_data``   in    128     input word
``track_valid`` out   1       output word valid
``track_ready`` in    1       output word accepted when high with ``track_valid``
``track_data``  out   128     output word
``scan_en``     in    1       scan shift enable
``scan_mode``   in    1       test mode: reset bypass, clock gates transparent
``scan_in``     in    8       scan chain inputs
``scan_out``    out   8       scan chain outputs
``bist_en``     in    1       memory BIST mode
``bist_start``  in    1       starts the march test
``bist_done``   out   1       march test finished
``bist_fail``   out   1       march test found a fault
=============== ===== ======= ===================================================

The design is built with ``TILES`` = 4 fitter tiles, the count that the
first synthesis set (plan, Size).

Operating modes
---------------

======== ============= =========== =========== =================================
mode     ``scan_mode`` ``scan_en`` ``bist_en`` ``clk`` period
======== ============= =========== =========== =================================
func     0             0           0           8.316 ns
shift    1             1           0           50 ns
mbist    0             0           1           8.316 ns
======== ============= =========== =========== =================================

``bist_en`` and ``scan_mode`` change only while ``rst_n`` is low, no earlier
than 2 cycles after ``rst_n`` falls and no later than 2 cycles before it
rises. ``scan_en`` changes only while ``scan_mode`` is high, and falls at
least 2 cycles of ``clk`` before ``scan_mode`` falls. ``clk`` runs during
reset.

Handshakes
----------

A word is transferred on a rising edge of ``clk`` at which both valid and
ready are high. On the input the source may raise and drop ``road_valid``
freely, and the fitter never makes ``road_ready`` depend on ``road_valid``.
On the output, once ``track_valid`` is high it stays high, with
``track_data`` unchanged, until the word is transferred. Both streams may be
stalled indefinitely without loss.

Input words
-----------

Every packet is two words. Bit 127 of every word is the first-word flag
``F``: 1 in the first word of a packet and 0 in the second. The first word
carries the packet type in bits ``[126:125]``.

==== ================== ===============================================
type name               effect
==== ================== ===============================================
0    road               one road to be fitted
1    constant write     writes one 64-bit word of a sector's constants
2    register write     writes a control register
3    reserved           the packet is dropped
==== ================== ===============================================

Framing
~~~~~~~

The receiver expects either a first word or a second word.

- A word with ``F`` = 1 always starts a new packet. If a first word was
  already held without its second word, that unfinished packet is discarded.
- A word with ``F`` = 0 completes the held packet. If no first word is held,
  the word is dropped.

So a lost second word loses only its own packet, and a lost first word loses
only its own packet. For example the stream A0, B0, B1 yields packet B alone,
and A0, B1, C0, C1 yields packet A (from A0 and B1) and packet C. The second
case cannot be told from a good packet, and the source must keep words of one
packet together.

Road packet
~~~~~~~~~~~

=========== ============= =====================================================
word        bits          field
=========== ============= =====================================================
0           ``[127]``     ``F`` = 1
0           ``[126:125]`` type = 0
0           ``[124:116]`` sector (0 to 511)
0           ``[115:104]`` hit counts, layer ``l`` at ``[104+2l +: 2]``
0           ``[103:90]``  ignored
0           ``[89:0]``    coordinates of layers 0 to 2
1           ``[127]``     ``F`` = 0
1           ``[126:106]`` ignored
1           ``[105:90]``  road tag
1           ``[89:0]``    coordinates of layers 3 to 5
=========== ============= =====================================================

The 180 coordinate bits form ``X = {word1[89:0], word0[89:0]}``. Hit ``h``
(0 to 2) of layer ``l`` (0 to 5) is the unsigned 10-bit value
``X[30l + 10h +: 10]``. A layer with count ``n`` has hits 0 to ``n``-1, and
the other coordinates of that layer are ignored.

Constant write packet
~~~~~~~~~~~~~~~~~~~~~

=========== ============= =====================================================
word        bits          field
=========== ============= =====================================================
0           ``[124:116]`` sector
0           ``[115:112]`` word index (0 to 8)
0           ``[111:0]``   ignored
1           ``[126:64]``  ignored
1           ``[63:0]``    constant word
=========== ============= =====================================================

A word index of 9 to 15 writes nothing.

Register write packet
~~~~~~~~~~~~~~~~~~~~~

=========== ============ =====================================================
word        bits         field
=========== ============ =====================================================
0           ``[7:0]``    register address
0           ``[124:8]``  ignored
1           ``[126:32]`` ignored
1           ``[31:0]``   register data
=========== ============ =====================================================

Registers
---------

======= ================ ===== ========== =====================================
address name             bits  reset      function
======= ================ ===== ========== =====================================
0x00    ``chi2_cut``     16    0xFFFF     candidates above it are dropped
0x01    ``tile_enable``  4     0xF        tiles that may receive roads
======= ================ ===== ========== =====================================

A register takes the low bits of the data field, and the other bits are
ignored. A write to any other address changes nothing. Only bits
``TILES-1:0`` of ``tile_enable`` are stored and tested, and a write that
would leave no tile enabled is ignored as a whole. There is no read-back.

Constants
---------

Each of the 512 sectors holds 552 bits of constants, written as nine 64-bit
words. Word ``w`` of a sector holds bits ``K[64w +: 64]`` of the sector's
constant vector ``K``, and bits 552 and above are stored and never used.
``K`` holds six rows of 92 bits, row ``r`` at ``K[92r +: 92]``:

========== ==============================================================
row        use
========== ==============================================================
0, 1       constraint residuals ``r0``, ``r1``
2          curvature
3          azimuth
4          polar slope
5          beamline z
========== ==============================================================

Within a row, coefficient ``i`` (0 to 5, the layer) is the 12-bit two's
complement value at ``[12i +: 12]`` and the offset is the 20-bit two's
complement value at ``[72 +: 20]``.

The constant memory is not initialized. A road of a sector that has never
been written gives a result of undefined content under its tag, and affects
no other road.

Arithmetic
----------

For a combination with coordinates ``x0`` to ``x5`` (one chosen hit on each
layer) and row ``r``:

- ``S_r = offset_r + sum(c_r,i * x_i)``, exact in 26-bit two's complement.
- ``round(S) = (S + 32) >>> 6``, an arithmetic shift, which is round half up.
- residual ``res_r = sat12(round(S_r))`` for rows 0 and 1, in -2048 to 2047.
- parameter ``par_p = sat16(round(S_p+2))`` for p = 0 to 3, in -32768 to 32767.
- ``chi2 = min(res_0^2 + res_1^2, 65535)``, unsigned.

Fitting a road
--------------

Enumeration
~~~~~~~~~~~

A road with counts ``n0`` to ``n5`` has ``N = n0 * n1 * ... * n5``
combinations. Combination ``k`` (0 to N-1) takes hit ``h_l`` on layer ``l``,
where the ``h_l`` are the digits of ``k`` in the mixed radix
``(n0, n1, ..., n5)`` with layer 0 the fastest digit:
``h_0 = k mod n0``, ``h_1 = (k / n0) mod n1``, and so on. Combinations are
fitted in order of ``k``. A tile fits one combination per cycle, and a road
of N combinations, or with a count of 0, occupies it for max(N, 16) cycles.

Candidate selection
~~~~~~~~~~~~~~~~~~~

Each road has four slots, numbered 0 to 3, empty at the start of the road.
A slot holds a kept track: its six hit indices and its chi-square. A
combination with ``chi2`` above the road's cut is dropped. Otherwise it is a
candidate, and it shares with a kept track if four or more of their six hit
indices are equal. In order:

1. If the candidate shares with any kept track whose chi-square is lower than
   or equal to its own, it is dropped.
2. Otherwise, if it shares with one or more kept tracks, it replaces the
   lowest-numbered of them, and the others are emptied.
3. Otherwise, if a slot is empty, it fills the lowest-numbered empty slot.
4. Otherwise the worst kept track is the one with the highest chi-square, the
   higher-numbered on a tie. If the candidate's chi-square is lower than the
   worst one's, it replaces it. Otherwise it is dropped.

No two kept tracks of a road ever share four hits.

Results
~~~~~~~

After its last combination a road yields one track word for each kept
track, in order of slot number. A road that keeps no track, or that has a
count of 0 on any layer, yields one empty-road word. The cut of a road is
the ``chi2_cut`` in force when the road is taken from the road buffer.

Output words
------------

=============== ==========================================================
bits            field
=============== ==========================================================
``[127]``       first word of the road
``[126]``       last word of the road
``[125]``       empty road: no track kept
``[124:110]``   zero
``[109:108]``   track number, the word's position in the road (0 to 3)
``[107:96]``    hit indices, layer ``l`` at ``[96+2l +: 2]``
``[95:80]``     beamline z, ``par_3``
``[79:64]``     polar slope, ``par_2``
``[63:48]``     azimuth, ``par_1``
``[47:32]``     curvature, ``par_0``
``[31:16]``     chi-square
``[15:0]``      road tag
=============== ==========================================================

An empty-road word has bits 127, 126 and 125 set, the tag in ``[15:0]``,
and zero elsewhere. Parameters are two's complement.

The words of one road leave in one unbroken sequence, first to last. Roads
may leave in an order other than their input order, because the tiles fit
them side by side, and the tag identifies them. Roads that one tile fits
leave in their input order, so while a single tile is enabled every road
sent after the write that left it alone leaves in input order.

Order of requests
-----------------

Packets take effect in stream order. A constant or register write is applied
when it reaches the head of the road buffer, so it affects exactly the roads
behind it in the stream and none ahead of it, however long a road waits for a
free tile and whatever the write's sector. In particular:

- a road followed by a write that changes its sector's constants or the cut
  is fitted with the old values;
- a road behind nine writes of its sector is fitted with the new constants;
- a write to ``tile_enable`` that disables a tile takes effect for the roads
  behind it, and the tile finishes every road that it already holds;
- a reserved packet, a write to an unused address and a constant write with a
  word index above 8 take their place in the stream and change nothing.

Reset
-----

``rst_n`` is synchronized to ``clk`` in both directions, so the fitter enters
and leaves reset on clock edges. Let edge ``a`` be the first rising edge of
``clk`` at which ``rst_n`` is sampled low, and edge ``b`` the first at which
it is sampled high again.

- The fitter is in reset from just after edge ``a+1`` to just after edge
  ``b+1``. ``road_ready`` and ``track_valid`` are low in that time.
- ``road_ready`` rises just after edge ``b+2``, and the first word can be
  transferred at edge ``b+3``. In mbist mode it stays low.
- The minimum length of ``rst_n`` low is 8 cycles of ``clk``.

A reset discards every packet that has been received and not yet applied,
every road held anywhere in the fitter, and every track word not yet
transferred. A road whose last word has not been transferred is lost, and
the receiver must discard a road whose last word never arrived. Words
transferred at edges ``a`` and ``a+1`` are lost with the rest. The
registers return to their reset values.

The constant memory is not reset, and every constant write that was applied
before the reset is kept. A write is known to have been applied once a road
sent after it has yielded its words. A write that is not known to have been
applied must be sent again after the reset. Scan shifting and the memory BIST
overwrite the constants, which must then be written again.

Memory BIST
-----------

In mbist mode ``road_ready`` and ``track_valid`` stay low. After the reset
ends, the first cycle in which ``bist_start`` is high starts a March C- test
of all thirteen memories in parallel, over addresses 0 to 511 with data
all zeros and all ones:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The four 256-word memories take no access and are not compared while the
address is above 255. ``bist_done`` rises when the test ends and stays high
until the next reset, and ``bist_fail`` is then high if any read differed
from the expected data. Both are low in func mode and during the test.
The test takes at least 5,120 cycles, ten accesses at each of 512
addresses, and under 6,000. ``bist_start`` is ignored while the test
runs and after it ends.

Scan
----

In shift mode the eight chains run from ``scan_in[c]`` to ``scan_out[c]``.
In func and mbist modes ``scan_out`` is driven by the last flop of each
chain, which holds functional state, so its value carries no meaning.
