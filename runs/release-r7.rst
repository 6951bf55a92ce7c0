trim-r1 and release-r7: the skew schedule's cause, and release 1.3
=================================================================

Cause of repair-r7's skew-schedule miss
---------------------------------------

repair-r7's own check put the scheduled clock pins up to 38.1 ps off plan at
SS and 17.5 ps at FF, where its last closing trim (close pass 2) had read
every pin within 6.1 ps (SS) and 12.0 ps (FF) in its own view. The trim's own
pin measurement (``flow/scripts/clock_trim.tcl`` with its changes turned
off) was run at SS on repair-r7's build, commit e738b4b, on close pass 2's
input (``7_4_close1``) and on its output (``7_4_close2``), each with the
extraction that the next pass had written of it.

On the input it gave the close pass's own "before" figures within 0 to
7.1 ps (the pass measures each pin after the pins before it were trimmed). On
the output the pins were off as the final files put them, so the miss was
made in close pass 2 and not by the passes after it:

.. list-table::
   :header-rows: 1

   * - pin (planned offset at SS)
     - close pass 2 in its own view, after
     - on the extraction of its output
     - change in close pass 2
   * - hit store 1, second buffer (-80)
     - +1.6
     - +30.2
     - HB2xp67 ahead of the offset buffer
   * - hit store 2, first buffer (-80)
     - -0.1
     - +36.6
     - HB2xp67 ahead of the offset buffer
   * - result FIFO 0 (-20)
     - +2.1
     - +33.7
     - HB1xp67 ahead of the offset buffer
   * - result FIFO 3 (-20)
     - +5.3
     - +23.0
     - HB1xp67 ahead of the offset buffer
   * - partition 3's clock pin
     - -2.6
     - -18.6
     - offset buffer BUFx2 to BUFx12f, chain head BUFx12f to BUFx16f
   * - hit store 0, second buffer (-80)
     - -5.7
     - -18.4
     - offset and chain buffers sized
   * - result FIFO 1 (-20)
     - +4.5
     - +19.2
     - chain head BUFx8 to BUFx3

Two causes, both the trim timing a change on wires that it does not have
once routed:

- A new cell's input pin has no node in the extracted net that it joins,
  so the trim timed the delay cell without the wire before it. The four pins
  that got a delay cell landed 23.0 to 36.6 ps late on the extraction.
- Every net of a resized cell is routed again, and the router laid chain
  nets on other layers: partition 3's chain net between its second chain
  buffer and its offset buffer was 68.9 um on M6 at 19.8 fF in the trim's
  input and 67.3 um on M4 at 9.6 fF in its output (the wires read from the
  two databases), and the first chain net moved likewise from 18.1 to
  13.8 fF. Sizing the same three buffers on the input's wires in a session
  of its own gave the trim's figure (248.5 ps arrival), and the output's
  extraction read 230.9 ps. Swapping a master kept the extracted
  parasitics, which ``report_net`` showed unchanged.

A second closing trim on ``7_4_close2`` as the flow then ran it (sizing,
tap moves and delay cells), measured the same way on its own extraction,
left the worst pin at 21.1 ps (result FIFO 1): the tap moves landed 4.6 to
15.5 ps later than the trim predicted, a new delay cell 12 ps later, and
the sized chains within 8 ps.

trim-r1: closing trims in rounds
--------------------------------

Commit 9797285 runs each closing trim in rounds
(``flow/scripts/trim_rounds.sh``). Each round measures every pin at FF and
SS on the extraction of its input. It changes nothing once no pin is more
than ``trim(accept)`` (10 ps) off at either corner, and otherwise sizes only
the chains of the pins further off. After at most ``trim(rounds)`` (4)
rounds and a measurement of the last output, the best-measured database
goes on. trim-r1 ran the script (in the form of 9797285, with the masters
of an earlier delay cell tried in sorted order, which no round reached) as
close pass 2 on repair-r7's ``7_4_close1``, at 8 threads:

.. list-table::
   :header-rows: 1

   * - round
     - database measured
     - worst at SS (pin)
     - worst at FF (pin)
   * - 1
     - ``7_4_close1``
     - 17.6 (partition 1)
     - 13.2 (hit store 1, first buffer)
   * - 2
     - round 1's output
     - 24.1 (partition 3)
     - 10.4 (partition 2)
   * - 3
     - round 2's output
     - 13.7 (partition 3)
     - 12.5 (partition 2)
   * - 4
     - round 3's output
     - 14.9 (partition 3)
     - 10.6 (partition 2)
   * - last
     - round 4's output
     - 13.8 (partition 3)
     - 12.5 (partition 2)

Round 2's output went on (13.7 ps), against 36.6 ps for repair-r7's close
pass 2 measured the same way. From round 2 on, sized chains whose nets had
been routed again landed within 6 ps of the round's prediction once the
register mean's move is taken out, apart from partition 3. Three effects
remain that the rounds do not remove:

- Partition 3's chain alternated between two sets of sizes, one landing
  13.7 to 14.9 ps late, the other 14.9 to 24.1 ps early. The same sizes gave
  the same figure each time they were routed (+13.7 and +13.8 ps), so the
  router's layers follow the sizes and not chance, and a round's prediction
  for a set of sizes can be wrong by the layers that the set gets.
- The pins' targets count from the register mean, which moves with the
  four partition pins (their 3,968 registers weigh 42% of it): the mean
  moved by -4.4, +3.8 and -3.2 ps from round to round, moving every other
  pin's error the other way.
- Two pins' SS and FF errors differ by 11 to 20 ps (partition 2, hit
  store 1's first buffer); sizing moves both corners together, by about
  ``trim(ff_ratio)`` at FF, so it cannot bring both within 10 ps.

release-r7
----------

``make signoff SIGNOFF_FLAGS=--release; make handoff`` in a clean clone of
commit 9797285 beside the lock folder, with an empty build folder under
/var/cache, started at 17:10. trim-r1 ran beside it for its first
40 minutes at 8 threads, and CI on the same commit for 10 minutes of it
(``ci: 12 passed, 0 failed``, 609 s).

.. list-table::
   :header-rows: 1

   * - step
     - minutes from the start
   * - partition built, with its timing views
     - 35
   * - ``hsm_layer`` sign-off (``--release``, 4 jobs)
     - 50
   * - top: clock tree
     - 56
   * - top: both layouts built (final stage and GDS)
     - 201
   * - own checks on the flow's final files
     - 212
   * - ``bonaire_hsm`` sign-off (``--release``, 6 jobs)
     - 229
   * - ``make handoff``
     - 240

The top's closing trims, each in rounds on the extraction of its input
(worst pin at SS or FF as each round measured it):

.. list-table::
   :header-rows: 1

   * - round
     - close pass 1
     - close pass 2
   * - 1
     - 21.3 (request FIFO 1) on ``7_3_eco``
     - 13.9 (partition 2) on close pass 1's database
   * - 2
     - 13.9 (partition 2)
     - 13.9 (partition 2)
   * - 3
     - 13.9 (partition 2)
     - 37.3 (hit store 3, second buffer)
   * - 4
     - 37.3 (hit store 3, second buffer)
     - 39.0 (hit store 3, second buffer)
   * - last output
     - 39.0
     - 13.1, no change
   * - went on
     - round 1's output (13.9)
     - round 4's output (13.1)

Close pass 2 repeated close pass 1's rounds figure for figure up to its
fourth round, since it started from the database that close pass 1 had
chosen and the flow repeats at a fixed thread count.

Results:

- ``hsm_layer``: SIGNOFF PASS, 28 passed, ``lock`` and ``record`` judged.
  Its final netlist and DEF have repair-r5's MD5 sums; setup +5.4 ps (func
  SS), hold +5.8 ps (shift FF).
- ``bonaire_hsm``: SIGNOFF FAIL, 29 passed, ``slack`` failed: setup
  -3.405 ps at func SS, one endpoint of 13,347
  (``u_join_engine0.read_pointer[0]`` to ``tag_errors[15]``). The last
  closing pass (mission mode at SS) read +2.8 ps before it and repaired
  to 15 ps in its own view. Hold +10.0 ps (FF), port skew 36.9 ps against
  44.6, 5,363.7 um2 of cells, 38,759 placed cells, power 136.73 mW and IR
  drop 1.17% (estimates); ``record``, ``lock``, ``rtl`` and ``clocks``
  passed. sign-off's export equals the flow's final files at both levels
  (``scripts/same_inputs.sh``).
- Own checks: 11 of 14 as run, 13 of 14 once the skew schedule was run
  again with release-r7's scheduled registers. The run read repair-r7's
  list, whose 50 registers' clock paths had changed. The list was written
  from release-r7's build (``make -f scripts/checks.mk skew-registers``:
  42 registers, the replay equal to the useful-skew pass's report), and
  ``clock_skew`` at SS and FF then passed on the same files: scheduled pins
  10.5 ps off plan at SS (hit store 1's first buffer) and 12.9 ps at FF
  (hit store 3's second buffer), the scheduled registers within 8.3 /
  0.0 ps, unscheduled ``core_clk`` skew 53.7 / 56.4 ps, insertion 438.4 ps
  at SS.
- Flat timing misses func setup at SS by 12.8 ps, from ``scan_in[15]`` to
  ``u_layer3/link[3].u_ingress.core_hold``, the head of partition 3's
  chain. Four of the path's five hold buffers at the top (``hold14906`` to
  ``hold14909``) are not in the last closing pass's database, so the heads
  pass inserted them; it holds shift hold at FF with 140 ps at the chain
  heads. A closing pass's view of those scan inputs, with the top's own
  constraints, read +17.9 ps on the heads pass's database. Flat hold in
  both modes: +22.0 ps at SS, +8.1 ps at FF.
- ``make handoff`` built both levels' views at 9797285 with the tree
  clean; its 12 SDC checks give the project SDC's slack. Its
  scheduled-register table was repair-r7's list, so ``make handoff`` ran
  again in a clean clone of fac38f8 (release-r7's list) on the same build:
  the SDC, netlists, tables and the top's LEF and Liberty views were
  written again and name fac38f8, the databases, GDS, SPEF and the
  partition's views kept 9797285's, and the 12 SDC checks again gave the
  project SDC's slack.
- Failing demonstrations on the flow's final files, in a clean clone of
  fac38f8 on the same build: ``make -f scripts/checks.mk
  own-checks-selftest OWN_SOURCE=flow`` refused 15 of 15 at the partition
  level, and 15 of 15 with ``SELFTEST_LEVEL=bonaire_hsm
  SELFTEST_CUT_CHAIN=19``.
- CI on fac38f8 in a clean clone with an empty HOME: ``ci: 12 passed, 0
  failed``, 563 s.
