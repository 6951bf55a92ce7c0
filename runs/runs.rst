Runs
====

Each run that decided something has a record in this folder. Figures are at
the SS corner (0.63 V, 100 C) with 5% on-chip variation, 10% on the macros and
27 ps setup uncertainty unless a record says otherwise. Figures that rest on
the macros' typical-only timing view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - commit
   * - place-r1
     - ``hsm_layer``
     - placement (depth 16)
     - -6.9
     - -13.8
     - not run
     - not run
     - not run
     - 4,207 (synthesis)
     - 9a09791
   * - place-r1
     - ``bonaire_hsm``
     - placement
     - -2.5
     - -23.7
     - -21.4 (ideal clocks)
     - not run
     - not run
     - not recorded
     - 9a09791
   * - route-r2
     - ``hsm_layer``
     - signed off (SIGNOFF PASS)
     - +15.5
     - 0
     - +4.3
     - 0
     - 0
     - 3,018.5
     - 4893c7e
   * - cts-r1
     - ``bonaire_hsm``
     - clock tree
     - -119.6
     - -5,027
     - -535 (FF)
     - not routed
     - not routed
     - 4,372 at placement
     - 53b1e86
   * - signoff-r3
     - ``hsm_layer``
     - signed off (SIGNOFF PASS)
     - +8.1
     - 0
     - +4.8
     - 0
     - 0
     - 3,022.5
     - 7c5fae1
   * - cts-r2
     - ``bonaire_hsm``
     - clock tree, then global route
     - -5.3 (-38.1 at global route)
     - -6.8
     - -34.4 (core_clk paths, SS)
     - 0
     - not routed
     - 4,607.1 after the tree
     - 7b72926
   * - route-r1
     - ``bonaire_hsm``
     - routed, GDS, sign-off stopped before its end
     - -8.8
     - not recorded
     - -65.6 (FF)
     - 0
     - not judged
     - 4,711.8
     - 9171f96
   * - route-r2, signoff-r4
     - ``bonaire_hsm``
     - routed with ECO in func and shift, GDS, whole sign-off
     - +13.8
     - 0
     - -36.4 (func FF); -125.0 (shift SS)
     - 0
     - 0 beyond stock rules
     - 4,702.3
     - 69b09d9
   * - route-r3, signoff-r5
     - ``bonaire_hsm``
     - rebuilt from the grid, routed with ECO in func and shift, GDS, whole
       sign-off
     - +2.6
     - 0
     - -20.5 (func FF); -41.9 (shift FF, ``cfg_clk_out``)
     - 0
     - 0 beyond stock rules
     - 4,824.9
     - bbfa392
   * - release-r1
     - both
     - ``make signoff`` from a clean checkout
     - see its record
     - see its record
     - see its record
     - see its record
     - see its record
     - see its record
     - 870bde4
   * - mutants-r3
     - both
     - RTL testbench and mutants (top 29 of 30, partition 30 of 30)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - fc6a8e4 (RTL)
   * - route-r4
     - ``bonaire_hsm``
     - routed, trimmed and repaired to GDS (request capture stage)
     - -33.3 (flow's two-corner view; sign-off met)
     - -752.3 (flow's view)
     - sign-off: shift -16.5 at SS, func met
     - 0
     - 0
     - 5,092.3
     - 00028b6
   * - signoff-r6
     - both
     - whole sign-off: ``hsm_layer`` PASS (and ``--release``), ``bonaire_hsm`` open on slack, electrical and a stale clocks row
     - met (top +0.5 in the hand-off check)
     - met
     - top: -16.5 (shift SS)
     - 0
     - see record
     - 3,022.5 / 5,092.3
     - e974ade, 00028b6
   * - signoff-r7
     - ``bonaire_hsm``
     - whole sign-off of route-r4 finished again with its netlist names apart
     - +0.5 (func SS)
     - met
     - -16.5 (shift SS, one endpoint); func met
     - 0
     - see record
     - 5,092.3
     - ecbf32f
   * - signoff-r8
     - ``hsm_layer``
     - whole sign-off of the partition rebuilt from an empty build folder: PASS, every figure equal to signoff-r6
     - +8.1 (func SS)
     - met
     - +4.8 (shift FF)
     - 0
     - 0
     - 3,022.5
     - 86a37bb
   * - route-r5
     - ``bonaire_hsm``
     - rebuilt from an empty build folder, route-r4's figures repeated through the routed repair; nine closing passes by the flow (two trims, slew at FF, mission setup at SS and hold at SS, TT and FF, shift hold at SS, TT and FF), final and stream
     - -3.7 (func SS, sign-off)
     - -4.0 (sign-off)
     - +4.3 (func and shift FF, sign-off)
     - 0
     - 0 after each stage
     - 5,096.6
     - 86a37bb to 135c582
   * - signoff-r9
     - ``bonaire_hsm``
     - whole sign-off of route-r5 after close 9: hold and slew met; setup -3.7 ps from ``scan_in[18]`` and ``[16]``; levels failed on a partition run folder refilled from a scratch checkout
     - -3.7 (func SS)
     - -4.0
     - +4.3 (FF)
     - 0
     - see record
     - 5,096.6
     - 135c582
   * - signoff-r10
     - ``hsm_layer``
     - whole sign-off of the partition again, from this checkout: PASS, every figure equal to signoff-r8
     - +8.1 (func SS)
     - met
     - +4.8 (shift FF)
     - 0
     - 0
     - 3,022.5
     - c6b8370
   * - route-r5b
     - ``bonaire_hsm``
     - route-r5 with closes 10 and 11 by hand (mission setup at SS, then the partitions' chain heads with 15 ps more budget), final and stream; own checks 11 of 13
     - see signoff-r11
     - see signoff-r11
     - flat shift SS -7.5 (own)
     - 0
     - 0 after each stage
     - 5,096.7
     - c6b8370
   * - signoff-r11
     - ``bonaire_hsm``
     - whole sign-off of route-r5b: SIGNOFF PASS, 29 passed
     - +11.5 (func SS)
     - 0
     - +4.3 (func and shift FF)
     - 0
     - see record
     - 5,096.8
     - c6b8370

   * - route-r5c
     - ``bonaire_hsm``
     - route-r5b with two hold buffers at ``scan_in[18]`` swapped back from SLVT to RVT (``flow/scripts/vt_swap.tcl``, no routing), final and stream; own checks 12 of 13
     - see signoff-r12
     - see signoff-r12
     - flat shift SS +8.6 (own)
     - 0
     - 0
     - 5,096.8
     - 6f23d87
   * - signoff-r12
     - ``bonaire_hsm``
     - whole sign-off of route-r5c: SIGNOFF PASS, 29 passed
     - +11.5 (func SS)
     - 0
     - +4.3 (func and shift FF)
     - 0
     - see record
     - 5,096.8
     - 6f23d87
   * - route-r6
     - ``bonaire_hsm``
     - route-r5's last database with closes 1 to 10 of c98d0bb (chain-head margins per corner, parasitics read before the constraints), final and stream; own checks 11 of 13
     - see signoff-r13
     - see signoff-r13
     - flat shift SS -19.0 (own)
     - 0
     - 0
     - 5,091.7
     - c98d0bb
   * - signoff-r13
     - ``bonaire_hsm``
     - whole sign-off of route-r6: SIGNOFF PASS, 29 passed
     - +11.7 (func SS)
     - 0
     - +4.3 (func and shift FF)
     - 0
     - see record
     - 5,091.7
     - c98d0bb
   * - route-r6b
     - ``bonaire_hsm``
     - closes of 387c6f7 from route-r6's routed repair; close 7 (shift SS) left +19.9 in its view; stopped at close 8 when the machine was shut down, and its build folder was lost with it
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 387c6f7
   * - release-r2
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout: SIGNOFF PASS at both levels, own checks 12 of 13 (skew schedule 19.5 ps), 140 + 9 minutes
     - +11.7 (top func SS); +8.1 (partition)
     - 0
     - +4.3 (top FF); +4.8 (partition)
     - 0
     - 0
     - 5,092.2 (top); 3,022.5 (partition)
     - 722e701
   * - route-r7
     - ``bonaire_hsm``
     - the top's flow from its global route with the repair sessions and trims of e67bb3a to fe6ac46 (taps on the global route tried first and dropped), 11 closing passes, final report in sign-off's view; own checks on the flow's files: skew schedule 15.7 ps at SS and 18.1 ps at FF
     - +1.6 (func SS)
     - 0
     - +7.4 (func and shift FF)
     - 0
     - 0
     - 5,067.7
     - fe6ac46
   * - release-r3
     - both
     - release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout with the lock beside it: SIGNOFF PASS at both levels, own checks 11 of 13 (skew schedule at SS and FF); the top's database equals route-r7's
     - +1.6 (top func SS); +8.1 (partition)
     - 0
     - +7.4 (top FF); +4.8 (partition)
     - 0
     - 0
     - 5,067.7 (top); 3,022.5 (partition)
     - fe6ac46
   * - route-r8
     - ``bonaire_hsm``
     - release 1.2's outline (378.00 x 117.99 um): placed, globally routed (no overflow), routed with 0 violations, closed and signed off as a development run: SIGNOFF FAIL (setup, IR drop on the inner FIFO columns, one clock leaf's slew)
     - -3.6
     - -3.6
     - +9.8 (FF)
     - 0
     - 0
     - 5,004.4
     - 1ec483c to 68d8729
   * - route-r10
     - ``bonaire_hsm``
     - release 1.2's outline with M9 at 10.8 um, setup repaired to 15 ps, a second closing trim and long clock leaves split: IR drop met (1.17% VDD, 1.07% VSS, sign-off's ``ir`` alone); setup did not converge in the closing passes; schedule met at FF, two misses at SS; sign-off not run whole
     - -14.6
     - -77.3
     - +9.95 (FF)
     - 0
     - 0 (router; sign-off's drc not run)
     - not measured
     - ad4ab4e
   * - route-r11
     - ``bonaire_hsm``
     - route-r10 from its second closing trim with useful skew at the registers (22 buffers) ahead of the hold passes: setup met; sign-off as a development run with ``--record``: 26 checks passed (drc, lvs, ir 1.18% VDD and 1.23% VSS, clock slew 46.0 ps at TT), the rest failing only on pending rows that it emptied and on ``levels``; own checks 12 of 13 (skew schedule at SS)
     - +15.2
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 5,000.4
     - f6f13c8
   * - release-r4
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout with an empty build folder: ``hsm_layer`` SIGNOFF PASS; ``bonaire_hsm`` SIGNOFF FAIL on ``record`` alone (the committed power figure left the partitions out), 29 passed; own checks 12 of 13 (skew schedule at SS); the top's database equals route-r11's; 130 minutes
     - +15.2 (top func SS); +8.1 (partition)
     - 0
     - +10.0 (top FF); +4.8 (partition)
     - 0
     - 0
     - 5,000.4 (top); 3,022.5 (partition)
     - c0eacf0
   * - release-r5
     - both
     - ``make signoff SIGNOFF_FLAGS=--release; make handoff`` in a clean clone of 451745f on a copy of release-r4's build folder: SIGNOFF PASS at both levels (28, 30), ``lock`` and ``record`` judged; hand-off built, tree clean
     - +15.2 (top func SS); +8.1 (partition)
     - 0
     - +10.0 (top FF); +4.8 (partition)
     - 0
     - 0
     - 5,000.4 (top); 3,022.5 (partition)
     - 451745f
   * - release-r6
     - both
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--release; make handoff`` from a clean checkout with an empty build folder and the lock beside it: SIGNOFF PASS at both levels (28, 30), ``lock`` and ``record`` judged; own checks 12 of 13 (skew schedule at SS); both levels' netlists and DEFs equal release-r4's; 120 + 7 minutes
     - +15.2 (top func SS); +8.1 (partition)
     - 0
     - +10.0 (top FF); +4.8 (partition)
     - 0
     - 0
     - 5,000.4 (top); 3,022.5 (partition)
     - 7f356bb
   * - pinwires-r1
     - both
     - ``scripts/pin_wires.py`` on the final databases of release-r3, release-r4 and release-r6: every signal net's wire reaches its own pins and covers no other net's pin (PIN WIRES PASS at both levels of each); its failing demonstration refused
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - b9e4fdf
   * - eco-r1
     - ``bonaire_hsm-eco1``
     - release 1.3's ECO steps one by one in the development build: 327 of 641 changed nets left unrouted (incremental global route), the resizer's setup repair stopped with a segmentation fault; extracted after the first route: setup -11.9 ps at SS
     - -11.9
     - not measured
     - +9.9
     - not measured
     - 0
     - not measured
     - 8b42d6d
   * - eco-r2
     - ``bonaire_hsm-eco1``
     - ``make final-bonaire_hsm_eco1`` on a copy of release-r6's build folder: the second round's sizing stopped on a timer assertion, and after sizing 23 cells ``tag_errors[59]`` missed by 2.3 ps
     - -2.3
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
     - 8b42d6d
   * - eco-r3
     - ``bonaire_hsm-eco1``
     - ECO built and signed off (development): SIGNOFF PASS, 30 passed; ``frozen`` 9 of 9; 327 cells added, 0 removed, resized or moved, 695 nets routed again; own checks 10 of 11 (skew schedule at SS, pending)
     - +0.287
     - 0
     - +8.98
     - not measured
     - 0
     - 5,030.9
     - 8828fd4
   * - eco-r4
     - ``bonaire_hsm-eco1``
     - clear gates moved for registers under 10 ps, OR gates at inputs that force the output low: setup +10.9 ps at SS, but sign-off's ``equiv`` failed on ``events[47]``, whose gate stood at an input where the patterns matched and the logic does not
     - +10.9
     - 0
     - +8.98
     - not measured
     - 0
     - 5,030.9
     - 737c346
   * - eco-r5
     - ``bonaire_hsm-eco1``
     - places for a gate checked exhaustively on the frozen gate; three gates moved; SIGNOFF PASS, 30 passed (development), ``frozen`` 9 of 9, goals met, own checks 10 of 11 (skew schedule at SS, pending); figures recorded
     - +0.656
     - 0
     - +8.98
     - not measured
     - 0
     - 5,030.9
     - 08b4849
   * - repair-r1
     - ``hsm_layer``
     - the partition with the repairs: routed repair stopped (RSZ-0074 in the unbuffer move)
     - -28.4 (routed, before repair)
     - not recorded
     - not run
     - 0
     - not run
     - not recorded
     - d4b2af4
   * - repair-r2
     - ``hsm_layer``
     - routed repair without the unbuffer move: setup missed through ``event_begun`` to counter 25, shift hold missed
     - -42.9
     - -107.3
     - -0.6 (shift FF)
     - 0
     - not run
     - not recorded
     - dda0539
   * - repair-r3
     - ``hsm_layer``
     - late-link state as a register: setup met, shift hold missed by 0.198 ps
     - +5.4
     - 0
     - -0.2 (shift FF)
     - 0
     - not run
     - not recorded
     - 985bae1
   * - repair-r4
     - ``bonaire_hsm``
     - the top on repair-r3's partition with its shift pass: placement missed by 123.9 ps on the tag-error counters; stopped
     - -123.9 (placement)
     - -1,758
     - not run
     - not run
     - not run
     - not recorded
     - 9f1ad96
   * - repair-r5
     - both
     - both levels from an empty build folder: ``hsm_layer`` SIGNOFF PASS (27); ``bonaire_hsm`` SIGNOFF FAIL on ``rtl`` and ``clocks`` (pending), 27 passed; own checks 13 of 14 (skew schedule at SS); figures recorded
     - +9.6 (top func SS); +5.4 (partition)
     - 0
     - +10.0 (top FF); +5.8 (partition)
     - 0
     - 0
     - 5,332.9 (top); 3,030.3 (partition)
     - c3b3e3e
   * - repair-r6
     - ``bonaire_hsm``
     - the top with every flop named by its RTL register and the useful-skew pass bounded at port registers, on repair-r5's partition: SIGNOFF PASS (29); own flat shift hold at FF missed by 38.3 ps at ``scan_in[11]``
     - +10.7
     - 0
     - +10.0
     - 0
     - 0
     - 5,368.3
     - 485042b
   * - repair-r7
     - ``bonaire_hsm``
     - repair-r6's build with the heads pass (shift hold at FF with 140 ps at the chain heads) and the final stage again: SIGNOFF PASS (29), figures recorded; own checks 12 of 14 (skew schedule at SS and FF)
     - +10.2
     - 0
     - +10.0
     - 0
     - 0
     - 5,370.3
     - 8f6db50
   * - trim-r1
     - ``bonaire_hsm``
     - the closing trim in rounds as close pass 2 on repair-r7's close pass 1: the best round's output 13.7 ps off plan at worst in the trim's measurement (36.6 ps for repair-r7's close pass 2 measured the same way); no later stage
     - not run
     - not run
     - not run
     - 0
     - 0
     - not recorded
     - 9797285
   * - release-r7
     - both
     - both levels from an empty build folder under the release bars, and the hand-off: ``hsm_layer`` SIGNOFF PASS (28); ``bonaire_hsm`` SIGNOFF FAIL (29 passed, ``slack``); own checks 13 of 14 with release-r7's scheduled registers (flat func setup at SS -12.8 ps), the skew schedule met
     - -3.4
     - -3.4
     - +10.0
     - 0
     - 0
     - 5,363.7 (top); 3,030.3 (partition)
     - 9797285
   * - setup-r1
     - ``bonaire_hsm``
     - the last setup repair in rounds on release-r7's heads pass database, at 4 threads: measured -3.4, +2.5, -1.3 and +4.6 ps, the last output went on; no later stage
     - +4.6
     - 0
     - +10.0
     - 0
     - 0
     - not recorded
     - 15db4ae
   * - release-r8
     - both
     - both levels from an empty build folder under the release bars, and the hand-off (clone at 15db4ae, fast-forwarded to badbcfe during the top's global routing): ``hsm_layer`` SIGNOFF PASS (28); ``bonaire_hsm`` SIGNOFF FAIL (29 passed, ``crossings``: the scan inputs into the layers unlisted); own checks 14 of 14
     - +4.6
     - 0
     - +10.0
     - 0
     - 0
     - 5,363.7 (top); 3,030.3 (partition)
     - badbcfe
   * - release-r8b
     - ``bonaire_hsm``
     - ``signoff run --release`` whole on release-r8's files in a clean clone of 781574a, with the scan inputs' crossing entry: SIGNOFF PASS (30)
     - +4.6
     - 0
     - +10.0
     - 0
     - 0
     - 5,363.7
     - 781574a
   * - release-r9
     - both
     - both levels from an empty build folder under the release bars in one ``make signoff`` run, and the hand-off (clean clone of 63001db): ``hsm_layer`` SIGNOFF PASS (28); ``bonaire_hsm`` SIGNOFF PASS (30); own checks 14 of 14; final netlists and DEFs byte for byte release-r8's
     - +4.6
     - 0
     - +10.0
     - 0
     - 0
     - 5,363.7 (top); 3,030.3 (partition)
     - 63001db
   * - release-r10
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (clean clone of 043e3b9, the cases of bench-r3): ``hsm_layer`` SIGNOFF PASS (28) with release-r9's figures, gatesim 24 of 24; the top's synthesised netlist passes all twelve runs; the top stopped in its seventh closing pass, not signed off
     - +5.4 (partition)
     - 0 (partition)
     - +5.8 (partition)
     - 0 (partition)
     - 0 (partition)
     - 3,030.3 (partition)
     - 043e3b9

Records: ``place-r1.rst`` (first placement of both levels), ``bench-r1.rst``
(the workload against the join's throughput), ``mutants-r1.rst`` (mutants and
the tests their survivors called for), ``signoff-r1.rst`` (the partition's
first whole sign-off, failing checks by class), ``signoff-r2.rst`` (the
partition signed off), ``cts-r1.rst`` (the top's clock tree and skew
schedule, and its sign-off on the placed database), ``signoff-r3.rst`` (the
partition rebuilt and signed off again), ``mutants-r2.rst`` (tests for the
survivors), ``cts-r2.rst`` (the top's tree with the schedule built) and
``route-r1.rst`` (the top routed to GDS and its first sign-off),
``route-r2.rst`` (the top's macro grid, schedule and routed repair reworked),
``signoff-r4.rst`` (the top's first whole sign-off run), ``route-r3.rst``
(the top rebuilt for the request port, the ``cfg_clk`` branch and the grid),
``signoff-r5.rst`` (its whole sign-off), ``release-r1.rst`` (``make
signoff`` from a clean checkout), ``mutants-r3.rst`` (the survivors of
mutants-r2), ``route-r4.rst`` (the top rebuilt for the request capture
stage, with its clocks trimmed after routing), ``signoff-r6.rst`` (both
levels' whole sign-off runs after it, and the top's second run,
signoff-r7), ``signoff-r8.rst`` (the partition rebuilt from an empty build
folder and signed off again), ``route-r5.rst`` (the top rebuilt with
closing passes after the routed repair, and route-r5b, its closes 10 and 11),
``signoff-r9.rst`` (the top's sign-off after close 9) and ``signoff-r11.rst``
(the top's sign-off of route-r5b and of route-r5c, signoff-r12, with the
partition's signoff-r10), ``route-r6.rst`` (the closing passes with margins per
corner, and route-r6b) ``signoff-r13.rst`` (its whole sign-off) and ``release-r2.rst`` (``make
signoff`` and ``make handoff`` from a clean checkout of 722e701),
``route-r7.rst`` (the top's repair sessions on sign-off's view and its clock
chains moved on the routed extraction), ``release-r3.rst`` (release 1.1
from a clean checkout of fe6ac46), ``route-r8.rst`` (the top on release
1.2's outline, judged at placement and global route, routed and signed off
as a development run) and ``route-r10.rst`` (the top on that outline with
the denser M9 grid, the setup headroom and the second closing trim) and
``route-r11.rst`` (useful skew at the registers in the closing passes) and
``release-r4.rst`` (release 1.2: the rebuild of c0eacf0, release-r5,
the sign-off of 451745f on its build, and release-r6, the rebuild of
7f356bb from an empty build folder) and ``pinwires-r1.rst`` (routed wires
against pins on release 1.1's and 1.2's databases) and ``eco-r1.rst``
(release 1.3's ECO, eco-r1 to eco-r5) and ``skewreg-r1.rst`` (the useful-skew
registers in the skew schedule, on release-r6's files) and ``bench-r2.rst``
(the repairs' cases and mutants-r4) and ``repair-r1.rst`` (both levels laid
out with the repairs, repair-r1 to repair-r7) and ``release-r7.rst`` (the
cause of repair-r7's skew-schedule miss, trim-r1 and release-r7, release
1.3 from an empty build folder) and ``release-r8.rst`` (the causes of
release-r7's two misses, setup-r1, release-r8, release-r8b and
release-r9, release 1.3 signed off in one run) and ``bench-r3.rst`` (two
faults of the hit store that every run had passed, and their cases).
route-r5c is recorded in ``route-r5.rst``.

signoff-r2 ran on a partition database built with commit 4893c7e. Later
commits changed the partition's SDC (scan output budgets), a speed-only part
of its clock-tree script and its RTL assertions, so ``make`` rebuilds the
partition before its next run.
