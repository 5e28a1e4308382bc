Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added cases 26 to 29, and a reading of the first
signed-off layouts added 30 to 34. Each row gives the failing
case, its severity, the fix now in the specification, and the bench run or
flow run that covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Roads A, B, C of 16 combinations on one tile: A's rows, tag and cut
       are overwritten by B while A's last candidates are in flight.
     - high
     - Three road stores and a separate ``tf_param`` copy. Store index,
       cut and last-of-road flag travel with every combination.
     - ``ordering``: back-to-back roads with different rows, tags and cuts,
       where the second cut would drop the first road's last kept track
   * - 2
     - A 16-combination road followed by eight one-combination roads, or
       ``track_ready`` low for 1,000 cycles, overruns ``tf_param`` and the
       track queue.
     - high
     - A road starts only when its ``tf_param`` copy and queue room are
       assured, so back-pressure stops a tile between roads.
     - ``ordering`` (eight short roads), ``backpressure`` (H 1000)
   * - 3
     - Reset of the fitter alone between the two words of a constant
       write puts every later packet out of step.
     - high
     - First-word flag in every input word, orphan words and reserved
       types dropped, flags and tag on every output word.
     - ``reset``: reset between the words of a constant write, then a road
       of that sector, a register write and more roads
   * - 4
     - The throughput target carried a condition on words per road, and
       the realistic-cut workload scored about 1.0 on failing designs.
     - high
     - Target stated without condition. The workload runs at the reset
       cut on roads of 16 to 32 combinations that keep the most tracks.
     - ``workload``: ``FIGURE combinations_per_tile_cycle``, goal 0.97
   * - 5
     - Capture registers enabled by the functional read never clock in
       mbist, so a stuck bit passes.
     - high
     - Capture enable is the functional read or the BIST read, one cycle
       late.
     - ``mbist_stuck256``, ``mbist_stuck512`` (stuck bit in the SRAM model)
   * - 6
     - A 9-bit march address aliases addresses 256 to 511 of the 256-word
       macros onto 0 to 255, so March C- fails every good die.
     - high
     - The 256-word macros are idle and masked while address bit 8 is set.
     - ``modes`` (fault-free march, ``bist_fail`` low), ``mbist_stuck256``
       (address 255), ``mbist_stuck512`` (address 511)
   * - 7
     - The throughput figure counted ramp-up and drain (0.969 for ideal
       tiles over 120 roads).
     - medium
     - Steady window over at least 600 roads, measured at the ports
       (plan, Throughput).
     - ``workload``
   * - 8
     - Beat 0 held 401 bits on a 392-bit bus.
     - medium
     - The sector stays at the top. Beat 0 is coordinates, counts, tag and
       the residual rows (392 bits), beat 1 the parameter rows and cut.
     - every run: each word carries its own road's tag
   * - 9
     - A road waiting for a tile got the cut of a write that followed it.
     - medium
     - The cut is copied into the dispatch record when the road is popped.
     - ``ordering``: road then lower cut with all tiles busy, and at full
       rate
   * - 10
     - Dispatch reached only one road every three cycles.
     - medium
     - Road staging register and a fixed read and write schedule of the
       road buffer.
     - ``workload``
   * - 11
     - The merge locked the output for about 13 cycles per road and passed
       one word every two cycles.
     - medium
     - Roads offered only when complete, queue of eight words, two-entry
       merge stages, round-robin by road.
     - ``backpressure``: six four-track roads ending together, ready
       toggling mid-road, long overload
   * - 12
     - The ``A_BIST_EN`` rule of the SRAM datasheet was not met.
     - medium
     - ``clk`` runs in reset, mode pins change 2 cycles inside the reset,
       and ``tf_mbist`` switches ``A_BIST_EN`` after two idle cycles.
     - assertion in both SRAM wrappers, run through ``modes`` (func, mbist,
       func, shift, func)
   * - 13
     - Outcomes were undefined for empty roads, reserved types, unused
       addresses, word indices above 8, enumeration order, minimum reset
       length and constants across reset.
     - medium
     - Each fixed in the interface document.
     - ``ordering`` and ``reset``
   * - 14
     - With one tile free and two roads queued, a ready that falls after
       beat 1 lets dispatch overwrite a road.
     - medium
     - Credits, taken at beat 0 and returned by ``ctx_free``.
     - ``random``, ``workload``, assertions on credits in ``tf_dispatch``
   * - 15
     - At four tiles a write of 0x30 leaves no tile enabled and hangs
       dispatch if the guard reads the whole field.
     - medium
     - Only bits ``TILES-1:0`` are stored and tested. A disabled tile
       finishes its roads.
     - ``tile_enable``: the writes of 0 and 0x30 at four tiles are
       ignored, and a lone enabled tile keeps input order
   * - 16
     - SRAM input hold of 0.74 to 1.02 ns at the slow corner is missed by
       0.47 to 0.69 ns with balanced clocks.
     - medium
     - Macros clocked early by about 0.7 ns, or delay cells budgeted; hold
       repaired with both corners loaded.
     - hold at both corners in sign-off run top-s7 on top-r13, with the
       lead of row 32
   * - 17
     - 130 track pins on Metal2 do not fit the 60 um centre channel.
     - medium
     - Track pins on Metal2 and Metal4 at one-track spacing, port buffers
       in channel B, no default halo in that channel.
     - top floorplan script and the floorplan check (track pins on Metal2
       and Metal4 within the 60 um channel, run top-r2)
   * - 18
     - MBIST activity was missing from the IR analysis.
     - low
     - The top is also analysed with the MBIST run as workload.
     - ``power`` and ``ir`` of the MBIST variant of ``signoff/tf_top.toml``
       on top-r13 (run top-s7-mbist, 229.1 mW)
   * - 19
     - Flow scan insertion adds no lockup latch and ignores chain order, so
       chains through the tiles break or miss the ``scan_out`` budget.
     - low
     - Tile-to-tile links and lockups are RTL instances, every chain ends
       on a top flop near the west pins.
     - ``make check-scan-top``: eight chains shift through both levels
       on top-r13
   * - 20
     - The clock-gate cell is dont_use in the kit.
     - low
     - The flow frees ``sg13g2_slgcp_1`` for ``tf_clock_gate``.
     - synthesis netlists of both levels
   * - 21
     - The tile outline gave about 50% utilization, not 58%.
     - high
     - Tile outline set from the first synthesis at 58%, height freed for
       channel B.
     - floorplan check after the first tile placement (tile-r3: 58.5% at
       the start of placement)
   * - 22
     - Channel B was nearly full at the centre cut.
     - medium
     - Channel B of about 250 um, or part of the bus on Metal5 over row 2.
     - global-route overflow of the first top placement
   * - 23
     - The size rule mixed synthesized and placed cells.
     - medium
     - ``TILES`` set on placed counts.
     - cell counts of the first placements (plan, Size; runs tile-r3 and
       top-r2)
   * - 24
     - Tile clocks arrive late at the fast corner, so hold on the bus into
       the nearest tiles falls to about zero.
     - low
     - Top tree balanced against the tile views of both corners, hold
       cells budgeted on the bus.
     - ``make flat-timing`` on tile-s5 and top-s7, both corners (rows 31
       and 32)
   * - 25
     - Margins, halos, pin groups and tracks were left at platform
       defaults that do not fit the bands.
     - low
     - Set explicitly by the floorplan scripts.
     - floorplan check, first global route
   * - 26
     - ``rst_n`` asserted asynchronously near the SRAM clock edge changes
       address and enables inside the hold window and can damage constants
       that nobody was writing.
     - high
     - Reset is synchronized in both directions. Address and data flops of
       the macros have no reset, and their enables clear on a clock edge.
     - static timing of the reset paths to the macro pins; ``reset``
   * - 27
     - After a lost second word A1, the next packet's B1 joins A0 as one
       valid packet.
     - high
     - A flagged word always starts a new packet and discards an
       unfinished one. An unflagged word is dropped only when a first word
       is expected.
     - ``ordering``: A0, B0, B1 gives B alone
   * - 28
     - A road with a count of 0 on one layer issues no combination, so it
       never ends and hangs its tile.
     - high
     - Such a road yields one empty-road word. ``tf_enum`` issues one
       cycle that carries only the last-of-road flag.
     - ``ordering``: counts 2,2,0,2,2,2 and all zero
   * - 29
     - A reset silently discards accepted constant writes still queued,
       while the plan promised that only a write under way is affected.
     - medium
     - A reset discards every queued packet. A write is known to be
       applied once a later road has produced output, and any other write
       must be sent again.
     - ``reset``: the model treats queued writes as lost
   * - 30
     - The README called both levels signed off while flat timing failed
       in five of its six mode and corner runs, the tile layout predated
       the RTL freeze and the scan stitch change, and the top's base and
       ECO came from two commits.
     - medium
     - Both levels are built again from one commit. The README says which
       run passed on which layout, and lists flat timing as open until it
       meets.
     - tile-r6 and top-r13 with their sign-off runs; ``make flat-timing``;
       tile-r8 and top-r15, one ``make signoff`` from a clean checkout of
       faf570b, with tile-s8 and top-s12
   * - 31
     - The top leads each tile clock by the tile tree's slow-corner
       latency, and nothing sets it for the fast corner. Flat hold on the
       context bus was -0.040 ns at the fast corner, where sign-off read
       +0.046 ns from the views.
     - medium
     - Flat timing reads the Liberty revision that sign-off reads, which
       took 38 ps of the gap. The rest is the 5% derate that flat timing
       applies to the tile's own tree and the view folds into its check
       arcs. Tile and gate pins are moved again once the clock nets are
       buffered, and the ECO repairs hold to the flow's 0.1 ns margin,
       which covers the derate.
     - ``make flat-timing`` and ``make view-compare`` on tile-r6 and
       top-r13
   * - 32
     - The SRAM clock led by 0.7 ns against macro input hold of 0.74 to
       1.02 ns at the slow corner, and hold repair at the tree added 2,042
       to 2,268 buffers.
     - medium
     - SRAM lead of 1.2 ns, from the input hold at both corners with the
       uncertainty and the margin. The address and data paths keep over
       4 ns of setup slack.
     - hold endpoints and buffers at the tree, top-r13
   * - 33
     - The ECO repaired hold with ``-allow_setup_violations``, and top
       setup fell from +0.019 to +0.003 ns at sign-off.
     - low
     - Hold repair keeps setup at the flow's setup margin.
     - ECO of top-r13 and its sign-off run
   * - 34
     - The own floorplan check held routed utilization to 0 to 100%, tile
       utilization to 50 to 66% and the macro keep-out to 1.0 um, so it
       could not catch the faults that were found.
     - low
     - The check holds the tile to 58% within a point at the start of
       placement, the keep-outs to what the flow builds, and routed
       utilization to the bound derived in the plan. Each changed check
       has a case that fails it.
     - ``check-floorplan`` and its self-tests
   * - 35
     - Sign-off fed the top's supply along the whole length of its
       TopMetal2 straps, where the chip can join them only at their ends,
       since the abstract obstructs TopMetal2 between them. Fed at the ends
       of the 2.2 um straps, the top's drop on top-r13 reads 2.91% (VDD)
       and 2.74% (VSS) against its 2% share.
     - high
     - TopMetal2 straps of 16 um with their centres unchanged, and
       sign-off's ``power.sources`` at the west and east ends of every
       strap. The same layout with its straps widened in a copy of the
       database, fed at the ends, read 0.81%.
     - ``signoff run --only power,ir`` with the end feeds on top-r13 and
       on its widened copy; the release build's ``ir`` check
   * - 36
     - The tile's abstract LEF has no antenna areas, so the top's repair
       could not see a tile gate behind a long top wire. The diodes beside
       the tile pins left one net of top-r13 at ratio 657 in the kit's
       stricter deck, where the router had joined the diode through Metal4
       only.
     - medium
     - ``make tile-abstract`` writes each signal pin's gate and diffusion
       areas into the tile's LEF from its layout. ``check_antennas`` with
       those areas finds that net on top-r13, so the top's repair at
       global route and in the ECO sees such nets. A gate that the diode
       rounds leave over the limit gets a buffer in front of it.
     - ``make antenna-strict`` on the release build
   * - 37
     - The top's hand-off Liberty views were written from the top with the
       tiles' own views and parted from flat timing by up to 103 ps at the
       scan and ``rst_n`` inputs.
     - medium
     - The views are written from the flat design of both levels'
       sign-off netlists and SPEFs. On top-s7 every port time is within
       6.3 ps of flat timing at the three corners.
     - ``make handoff-check``
