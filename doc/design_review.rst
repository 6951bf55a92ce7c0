Design review
=============

The plan was reviewed twice before design work, each time by reading and
arithmetic against the requirements. The table keeps each finding with its
failing case, its severity, the fix taken into the specification (or the
reason for none) and the test or run that covers it. Testbench runs are named
by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hit read from its FIFO waits at a tree node for another link's next
       word and reaches the hit store about 26 cycles later.
     - serious
     - Hits wait in the FIFOs. A word is popped only when it wins over all
       eight heads, and fixed registers follow the pop.
     - RTL assertions on the fixed pop-to-write latency (4 cycles) in every
       run, with random keys at full link spacing in ``normal``; the merge
       model checks delivery order.
   * - R2
     - Link 7's FIFO fills while links 0 to 6 send low keys, its trailer is
       dropped, and the next event takes in link 7's event N+1.
     - serious
     - Hits are refused while fewer than two entries are free. A header met
       inside an event closes the link's part as truncated.
     - ``overflow``: the case followed by two clean events, N flagged and
       N+1, N+2 exact.
   * - R3
     - A core reset alone restarts only the read pointer, and stale or
       repeated words come out.
     - serious
     - Either reset empties the FIFO as a whole, with a handshake. In core
       reset the read pointer follows the write pointer.
     - ``core_reset`` (1, 10 and 100 cycles) and ``link_reset`` (2 to 20 ns
       pulses) in mid-traffic.
   * - R4
     - A link reset across header arrivals leaves link 3 on event N+1 and the
       others on N+2.
     - serious
     - One expected tag per layer. Links drop older words, and a newer
       header closes the missed event as empty and truncated.
     - ``link_reset`` with reset windows swept across header arrivals and one
       long link; the reference model checks one event per tag.
   * - R5
     - An event with 1,024 reads occupies its buffer for about 2,146 cycles,
       and later events lose their words.
     - serious
     - A configurable read limit (reset value 540) cuts the join, and hits
       past 256 are dropped. Both are flagged and counted.
     - ``over_envelope``: a 1,024-read and a 1,200-read event among envelope
       events.
   * - R6
     - The neighbor completes a request on the edge at which the queue's
       synchronous reset clears it.
     - serious
     - Ready falls one edge before the logic enters reset and rises after it
       has left.
     - RTL assertions that no handshake completes while the logic is in
       reset; ``core_reset`` and ``cfg_reset`` with an access in the first
       cycle after release.
   * - R7
     - A figure taken between join starts measures the trigger period, not
       the join.
     - serious
     - ``event_cycles`` is the largest join occupancy over envelope-maximum
       events, and the run asserts that nothing is dropped.
     - ``workload`` with alternating and envelope-maximum events.
   * - R8
     - The top has no link registers, so the link clock insertion shows as
       hold on 1,088 top inputs and breaks the top's 10% hold-buffer cap.
     - serious
     - The partition budgets its link inputs from its ``lnk_clk`` pin and
       adds the hold delay inside.
     - Top hold at FF on ``rx*`` in ``func``; the hold-buffer area script at
       both levels.
   * - R9
     - AXI4-Lite delays counted from the registers hide a 147 ps setup miss
       at the master and an FF hold miss.
     - serious
     - The AXI4-Lite ports are timed against ``cfg_clk_out`` at its pin, and
       ``cfg_clk_out`` leaves from a leaf balanced to the AXI4-Lite
       registers.
     - Sign-off timing of ``axi_*`` at SS and FF; the skew script's
       ``cfg_clk_out`` check.
   * - R10
     - The locked cell ceilings are twice the estimates and would pass a
       60,000-cell partition.
     - serious
     - None in the limits: they bound synthesis settings. The project counts
       against 22,000 and 13,000 and sets ``INGRESS_DEPTH`` to come nearest.
     - Cell count at the first synthesis, recorded in the runs table and the
       README.
   * - R11
     - The period was rounded to 891.27 ps.
     - minor
     - 891.07 ps for ``core_clk`` and 1782.15 ps for ``cfg_clk``.
     - ``signoff run --only sdc`` at both levels.
   * - R12
     - A 32-bit hit and a 14-bit road tag fill the 46-bit result word and
       leave no end flag.
     - minor
     - A 13-bit road tag and the end flag in bit 45.
     - ``repeats``: result runs that wrap the result FIFO while
       ``run_ready`` toggles.
   * - R13
     - A core-side copy of the configuration is reset by a core reset while
       AXI4-Lite returns the programmed values.
     - minor
     - One copy, in the ``cfg_clk`` domain.
     - ``core_reset`` and ``cfg_reset`` read the configuration back.
   * - R14
     - A depth that is not a power of two breaks the Gray pointer wrap.
     - minor
     - ``INGRESS_DEPTH`` is 4, 8 or 16, checked at elaboration.
     - Elaboration check; FIFO wrap in every run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - A core reset alone while 60 of event N's 128 requests are taken. The
       links drop their words during the reset, so the first complete hit
       event after release is about N+4, while the first requests are the
       rest of N. With no tag on the requests, every later event is joined
       with the wrong requests.
     - serious
     - Each request group ends with an end word carrying its event tag, and
       each stored event keeps its tag. The join compares them, flags a
       misaligned group and realigns within one group.
     - ``core_reset`` and ``tag_align``: results after realignment match
       their events, misaligned groups carry the tag flag.
   * - R16
     - A link reset of 10 us during event 5. Nothing advances the expected
       tag while no header arrives, so after release every link drops words
       until the tag wraps.
     - serious
     - The expected tag holds during the reset. A newer header closes each
       skipped event as empty and truncated, one by one, and the layer
       resumes at that header.
     - ``link_reset`` with a reset several events long.
   * - R17
     - An asynchronously asserted reset reaches the queue's reset flop in one
       cycle and the ready flop in the next, so a request is accepted as the
       queue clears.
     - serious
     - Assertion and release are both synchronized, and ready falls one edge
       before the logic reset.
     - RTL assertion on the request and AXI4-Lite ports in every run;
       ``core_reset`` at random phases.
   * - R18
     - 256 hits in superstrip 5, two requests on it and 126 on higher
       superstrips: 1,024 cycles of reads plus 126 cycles to take the other
       requests exceed 1,122.
     - serious
     - The join's prefetch stage discards requests that cannot match while
       the loop reads, and the request queue removes requests below the first
       or above the last stored hit before they reach the join. The first
       group after a core reset is not classified, and an event of this kind
       there would still take about 1,165 cycles.
     - ``workload`` includes this event and the one with 126 requests below
       the first stored hit (1,048 cycles each).
   * - R19
     - The result word has no room for the event flags, and an event with no
       matching hit cannot be ended. The request port has the same conflict.
     - serious
     - On both ports an end word is a marker that carries no hit or request
       and is sent exactly once per event. The result end word carries the
       tag and flags in its hit field.
     - Every run checks one end word per event; ``tag_align`` and
       ``repeats`` include groups with no match.

Review of the request capture change
------------------------------------

Sign-off of the routed top showed hold misses at the request register files'
write inputs, which were then the port registers of ``req_valid`` and
``req_data``. The change that captures the request port in flops and writes
the register file one edge later was reviewed against the
requirements, the specification and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - With the captured word added to one write-minus-read count, an empty
       queue reads at edge n+1 the entry that the captured word is written to
       on the same edge, returns the old word and loses the new one. With
       ready from registered state alone, a word taken at 31 accepted words
       overwrites the oldest unread one.
     - serious
     - Ready follows an accepted count that includes the word taken on the
       current edge, and reads follow a written count. An RTL assertion
       checks each count.
     - ``normal``: groups of 41 and 61 words offered in every cycle while the
       join takes none, 41 accepted with ``req_ready`` high and 42 with
       ``req_ready`` low, and every result exact. The assertions in every run,
       whose requests also fill the queues before the first event.
   * - Q2
     - Capture alone puts a request into the head register at n+3 rather
       than n+2 after its write at n, and every result of its group a cycle
       later. A bypass alone still leaves a word a cycle late when the head
       opens on the edge after its capture, and the stream behind it stays
       late.
     - serious
     - A captured word passes straight to the head register when no written
       word waits and no read is in flight, and the head is free or leaving.
       The only written word is taken from a copy of the last write as soon as
       the head opens.
     - ``normal``: the first result of a request in an idle layer is taken 12
       cycles after the request (13 with the register file at the port). An
       RTL assertion that an idle queue takes a captured word into its head on
       the next edge.
   * - Q3
     - After a core reset no tag is known, so the queue removes nothing
       early. An event with 126 requests below its first hit and two on a
       256-hit run (512 reads) takes about 1,165 cycles as the first group.
     - serious
     - While the tag is unknown the join pairs the group with the oldest
       stored event, so the hit store also sends which buffer holds it, and
       the queue classifies the group against that buffer's record.
     - ``workload``: that event as the first group after a core reset, 1,046
       to 1,047 cycles (1,164 to 1,166 without the fix).

Review of the top outline change
--------------------------------

Release 1.2 stacks each edge's four FIFOs as a block of two columns by two
rows inside the hit-store band, so that the top shrinks from 378 x 144.45 um
to about 378 x 118 um, and it states how the skew schedule is planned and
trimmed at both corners. The change was reviewed against the requirements,
the specification and the released implementation, working the floorplan's
numbers from the floorplan settings and the macros' LEF files before any
placement. Checks that held when worked: 96 port pins per 16.8 um row span
against 175 slots, about 290 vertical tracks in the outer channel, about 560
nets across the worst hit-store cut against about 1,000 tracks, about 105 ps
used of the 418 ps port budgets, and rows above the partitions 30% full.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The inner FIFO column's pins faced the back of a hit store. With the
       west block at 2.16 to 20.32 um and a 6 um channel, the inner pin face
       stood at 20.32 um and layer 0's first hit store at 21.6 um: a 1.28 um
       gap, inside the two 1.08 um halos, with M4 obstructed in the macro.
       The rows within reach of the block were about 420 um\ :sup:`2`
       against about 545 um\ :sup:`2` of request-queue logic at 0.65
       density, and the east side alike against 420 um\ :sup:`2` of
       result-queue logic.
     - serious
     - Layer 0's and layer 3's hit-store pairs and join engines move inward
       by 12.096 um, inside their partitions, keeping 13.36 um (west) and
       13.64 um (east) between the inner pin face and the next hit store,
       and about 990 um\ :sup:`2` of rows near each block (specification,
       section Top).
     - Placement and global route of route-r8: no overflow on any layer, the
       rows before each inner pin face at 43% (west) and 45% (east) mean
       usage of the global router's capacity and 60% and 64% in their worst
       bin; detailed routing ended with 0 violations and 0 antenna
       violations, and sign-off's ``drc`` and ``lvs`` passed on it. The own
       floorplan check holds the gaps, on the plan in CI
       (``check-top-plan``, which refuses layer 0's hit stores at release
       1.1's place, 1.26 um from the pin face) and on the placed database.
       Release-r4, the release build: no overflow at the global route,
       0 routing violations, sign-off's ``drc`` and ``lvs`` passed, and the
       rows above the partitions at 33.4% standard-cell utilization
       (``scripts/rows_above.tcl``; release-r3 20.2%). Release-r6, the
       rebuild of release 1.2 from an empty build folder, gives the same
       databases byte for byte, and sign-off's ``drc`` and ``lvs`` passed
       on it.
   * - A2
     - Under one 0.6 ratio the ``cfg_clk`` gate and ``cfg_clk_out`` cannot
       both be within 15 ps at SS and FF. Release-r3: gate -131.5 / -93.1 ps
       against -125 / -75, port +6.3 / -17.7 against 0 / 0. The register
       branch scales 0.71 and the port branch 0.55 from SS to FF, so trims
       for both corners keep at best 2 ps of margin, below the trims' own
       5 ps tolerance, and put the AXI4-Lite registers 3 to 13 ps after the
       ``core_clk`` mean at FF.
     - serious
     - FF offsets from each pin's own branch ratio, measured once on
       release-r3's routed tree and fixed as numbers in the schedule before
       the judged build: the gate -89 ps (0.71), ``cfg_clk_out`` -13 ps (the
       gate's -89 ps plus 0.55 times its branch of 137.8 ps at SS), 0.6 for
       the rest. The trims measure each pin at its late arrival, as the skew
       check does, and size or move each chain for SS and FF together.
     - The own ``clock_skew`` check on route-r8's routed database: the gate
       at -130.4 ps (SS) and -82.4 ps (FF) against -125 and -89,
       ``cfg_clk_out`` at +15.8 ps and -12.9 ps against 0 and -13, so both
       land within 7 ps at FF, where release-r3 missed by 18.1 and 17.7 ps;
       ``cfg_clk_out`` missed at SS by 0.8 ps. Its failing demonstrations
       (``own-checks-selftest``, run by hand on route-r8's files): a hit
       store's FF offset moved by 1 ps, and the gate's FF offset at release
       1.1's 0.6 ratio (-75 ps), are each refused as departing from the
       row's rule. Release-r4 (the release build's own ``clock_skew``):
       the gate at -130.5 ps (SS) and -82.8 ps (FF) against -125 and -89,
       ``cfg_clk_out`` at +10.7 ps and -14.9 ps against 0 and -13, so
       both pins within 11 ps at both corners; release-r6 repeats these
       figures, and its ``own-checks-selftest`` refused both demonstrations
       again.
   * - A3
     - The result FIFOs' +20 ps offset worked against the input hold that it
       named. A later macro clock shortens the hold of the write data:
       result queue 2's write data was the top's worst hold at FF in
       release 1.0 (+4.3 ps), and a move from +3.7 to +12 ps at FF takes
       8.3 ps off that path.
     - minor
     - Each macro offset derived from its own path reports at both corners
       (``scripts/macro_paths.tcl`` on release-r3): the result FIFOs' inputs
       kept 7.4 ps of hold at FF and 247.7 ps of setup at SS, so they are
       planned early, at -20 ps (-12 ps at FF). The request FIFOs stay at
       the mean (34.6 ps of input setup at SS, 11.8 ps of input hold at FF)
       and the hit stores at -80 ps (the join loop), with their reasons
       restated from those figures.
     - ``scripts/macro_paths.tcl`` on route-r8: the result FIFOs' inputs kept
       9.8 to 29.0 ps of hold at FF (release-r3: 7.4 to 13.1 ps) and 366.0
       ps or more of setup at SS; sign-off hold at FF passed there
       (+9.8 ps, the top's worst). The skew table's reasons restate these
       figures.
   * - A4
     - The die height was counted from the wrong row. The hit stores stand
       at 73.44 um (72.36 snapped to 2.16 rounds up), so the channel under
       them is 9.72 um and the die about 117.99 um high, 44,600 um\ :sup:`2`
       rather than 44,100.
     - minor
     - Figures corrected in the specification's die-height table; the
       45,400 um\ :sup:`2` goal leaves about 2 um for a north channel.
     - The die of route-r8: 378.00 x 117.99 um, 44,600 um\ :sup:`2` in
       sign-off's ``placement`` figures; release-r4 and release-r6, the
       release builds, read 44,600.2 um\ :sup:`2` (die) and 43,533.5 um\ :sup:`2` (core),
       and sign-off's ``goals`` check passes on them.

Review of the counter-clear ECO
-------------------------------

Release 1.3 lets a write clear each of the top's 16 core-side counters and is
made as an ECO on release 1.2's routed top. The review worked the cases by
reading. The ECO's figures are from run eco-r5, an ECO build and sign-off on a
copy of release-r6's build folder.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan said that a layer's expected tag keeps running through a link
       reset, which nothing can do, since the eight links of a partition
       share one reset and only the links carry tags. Read literally, a link
       reset held from event n to n+3 would leave the layer three events
       behind the request groups.
     - minor
     - Plan wording corrected. The interface specification's event-alignment
       rule stands: the tag stays at n+1, header n+4 after the release closes
       the event as truncated, and the layer emits empty, truncated events
       n+1 to n+3 before n+4.
     - ``axi`` on the ECO's RTL (``make bench-eco1``, and the sign-off bench
       of eco-r5): layer 2's link reset is held from inside event N past the
       trailers of N+2 while its four counters are cleared, and each request
       group gets one end word, flagged truncated for N, N+1 and N+2.
   * - E2
     - The ECO stage as first written had no free site and changed cells
       after its last route. The final database is filled, a repair after
       extraction would leave its buffers unrouted and out of the SPEF, an
       upsized driver would move, a flop made a scan flop after placement
       would overlap its neighbour, and shift hold on the new scan nets was
       not repaired.
     - serious
     - Existing cells don't-touch. New registers enter as scan flops before
       placement. Fillers are removed first. Repair of the new nets at SS and
       FF in ``func`` and ``shift`` before the route, a second round on the
       extraction that routes again before the fill, and nothing changed
       after the last route.
     - eco-r5 sign-off: ``frozen`` 9 of 9 (ports, pins, pin order, outline,
       placement and clock tree unchanged but for the 5 new sinks, M8 and M9
       unchanged), ``drc``, ``lvs``, ``routing`` and ``equiv`` (6 of 6
       against the patched RTL's synthesis) pass, ``slack`` 36 of 36 with
       +0.656 ps setup (func SS) and +8.98 ps hold. The own scan check shifts
       all 20 chains with chain 19 at 178 flops (173 before).
   * - E3
     - Goals taken from the patch alone would fail or be refitted to the
       run. The clears travel up to about 170 um, so the repair adds cells
       the patch lacks, and the nets routed again include the ``cfg_clk``
       leaves, the resets, the AXI4-Lite inputs of the new decode and the
       stitched chain.
     - minor
     - Goals set before the run from the plan and the register comparison,
       counting the patch, the clear buffers, the repair, the clock taps and
       the scan link; cells moved, resized and removed 0.
     - eco-r5 sign-off ``goals`` 7 of 7 with ``frozen``'s figures: 327 cells
       added (at most 367), 0 removed, resized or moved, 695 nets routed
       again (at most 750).

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The useful-skew pass clocks top registers later on purpose, but the
       skew schedule listed none of them, while the hand-off asks for every
       intended offset with its path and reason. They sat inside the 100 ps
       ``core_clk`` skew and took it from 66.8 to 98.0 ps at SS.
     - serious
     - The 47 registers behind the pass's 22 buffers are scheduled registers
       (``flow/skew_registers.tsv``), each with the offset that the pass
       meant at SS (a replay of the pass that equals its log), the same
       buffers' delay at FF on release-r6's database, the path it serves and
       the slack of its own outputs. The own skew check holds each within
       15 ps of its offset, excepts them from the 100 ps and reports the
       unscheduled skew.
     - Own ``clock_skew`` on release-r6: unscheduled skew 66.8 ps (SS) and
       59.6 ps (FF), the scheduled registers within 6.8 ps and 0.0 ps of
       their offsets. On eco-r5: 67.0 ps and 59.7 ps, within 6.8 ps and
       0.4 ps. Two new failing demonstrations (an offset moved by 20 ps, a
       register given another buffer) are refused, 15 of 15 in all.
   * - G2
     - The GDS rule of each level followed the date of
       ``flow/scripts/gds.py``, so a fresh checkout on a kept build folder
       wrote both layouts again.
     - minor
     - The rule follows a content stamp of its inputs, as the other stages
       do.
     - ``make -n`` after touching ``gds.py`` prints no stream-out, after a
       content change it prints both; the layouts written equal release-r6's
       but for their date records.
