setup-r1, release-r8 and release-r9: the top's last setup repair, the scan inputs' mission setup, and release 1.3
==================================================================================================================

Causes of release-r7's two misses
---------------------------------

Both were read on release-r7's build (commit 9797285) in sessions of the
flow's own timing (one corner, the extraction of each database read before
the constraints, as the closing passes and the final report read them).

**Top setup at func SS, -3.405 ps.** The last two closing passes were mission
passes at SS. Each repaired the same endpoint, ``tag_errors[15]``, launched
by ``u_join_engine0.read_pointer[0]``, and each read its result on its own
input's wires:

.. list-table::
   :header-rows: 1

   * - pass
     - before, on the extraction of its input
     - after its repair, in its own view
     - changes
     - on the extraction of its output
   * - close pass 10
     - -2.3 ps
     - +12.8 ps
     - one cell to another Vt, pins swapped on 8 cells, 19 nets routed again
     - +2.8 ps
   * - close pass 11
     - +2.8 ps
     - +13.2 ps
     - one cell upsized, pins swapped on 9 cells, 19 nets routed again
     - -3.4 ps

The heads pass after them and the final stage left -3.405 ps as it was
(the heads pass's and the final database's extractions read the same), and
sign-off read -3.405 ps. Close pass 11 moved the worst path from
``_31092_``, ``_31093_`` and ``_31097_`` to the parallel branch
``_31085_``, ``_31086_`` and ``_31090_`` (the OR4 ``_31090_`` now drives an
AND2x4 where it drove an AND2x2, 40.6 ps of slew where the other branch's
OR4 had 36.5), and the path arrived 6.2 ps later. A pass that swaps a cell's
input pins or resizes it times the nets that it changed on the extraction of
its input, where they keep their old wires or none, until they are routed
again; its own view was 10.0 and 16.6 ps better than its routed result.

The same pass without pin swaps (moves ``sizeup,vt_swap``) and with Vt
swaps alone, each run once on close pass 10's database, changed nothing.
The path is SLVT from the launching flop to its last gate.

**Flat func setup at SS, -12.8 ps.** The path from ``scan_in[15]`` to
``u_layer3/link[3].u_ingress.core_hold``, the head of partition 3's chain,
took 477 ps at SS from the port to SI, through seven buffers at the top and
three in the partition. Four of them (``hold14906`` to ``hold14909``, 188 ps
at SS) came from the heads pass, which holds shift hold at FF with 140 ps
at the chain heads, for flat timing's reference at FF. In mission mode
``scan_en`` is held at 0 by case analysis, so no scan flop captures SI. The
kit's scan flop keeps three setup checks at SI: two with the condition SE
and one with none, and case analysis leaves the last one timed. The check
therefore timed no capture.

setup-r1: the last setup repair in rounds
-----------------------------------------

Commit 15db4ae adds the stage ``7_6_setup`` after the heads pass
(``flow/scripts/setup_rounds.sh``): the mission pass at SS in up to
``close(setup_rounds)`` (3) rounds, each measured on the extraction of its
input, then a measurement of the last output, and the database that measured
best goes on. setup-r1 ran the script as committed on release-r7's
``7_5_heads``, at 4 threads, in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - round
     - database measured
     - setup at SS, measured
     - its repair, in its own view
   * - 1
     - ``7_5_heads``
     - -3.405 ps
     - pins swapped on 6 cells, +14.1 ps
   * - 2
     - round 1's output
     - +2.512 ps
     - pins swapped on 7 cells, +13.4 ps
   * - 3
     - round 2's output
     - -1.319 ps
     - pins swapped on 7 cells, +15.1 ps
   * - last
     - round 3's output
     - +4.597 ps
     -

Round 3's output went on (+4.6 ps). Its mission hold was release-r7's
final figures, +28.9 ps at SS and +10.0 ps at FF. Each round's own view
was 8.4 to 16.8 ps better than its routed result, so the rounds choose
among measured layouts; they do not converge.

The scan inputs' setup false path on release-r7's files
-------------------------------------------------------

On release-r7's build, with commit 15db4ae's mission constraints (the
setup checks from ``scan_in[*]`` false; their delays and hold checks kept):

- ``signoff run signoff/bonaire_hsm.toml --only sdc,constrained,exceptions,slack``:
  ``sdc`` 26 of 26, ``constrained`` 19 of 19 and ``exceptions`` 3 of 3
  passed; ``slack`` failed on ``tag_errors[15]`` alone (-3.405 ps).
- Own flat timing, func SS: every end of the scan inputs' paths is an SI
  pin whose SE is held at 0 (20 of 20); setup -3.4 ps, the same endpoint as
  sign-off's; hold +22.0 ps.
- The same check with ``scan_en`` held at 1 in mission mode failed, naming
  SE pins not held at 0 (``flat_timing_scan_en_high``).
- ``signoff run ... --only constrained,exceptions --record`` wrote the
  exception figures of the new constraints into ``runs/signoff.csv``.

release-r8
----------

``make signoff SIGNOFF_FLAGS=--release; make handoff`` in a clean clone of
commit 15db4ae beside the lock folder, with an empty build folder under
/var/cache, started at 22:42. setup-r1 ran beside it for its first 40
minutes at 4 threads, and CI on 15db4ae for 13 minutes of it (``ci: 12
passed, 0 failed``). At 23:52, with the top's flow at global routing and the
partition's sign-off done, the clone was fast-forwarded to badbcfe, which
differs from 15db4ae only in ``runs/signoff.csv`` (the exception figures
above), ``doc/specification.rst`` and ``doc/integration.rst``; the flow
reads none of them, and its stamps follow the content of its inputs.

.. list-table::
   :header-rows: 1

   * - step
     - minutes from the start
   * - partition built, with its timing views
     - 31
   * - ``hsm_layer`` sign-off (``--release``, 4 jobs)
     - 46
   * - top: clock tree
     - 51
   * - top: both layouts built (final stage and GDS)
     - 217
   * - own checks on the flow's final files
     - 227
   * - ``bonaire_hsm`` sign-off (``--release``, 6 jobs)
     - 242
   * - ``make handoff``
     - 253

Every stage of the top up to the heads pass gave release-r7's figures: the
placement, the routed repair (SS -43.3 ps before it), both closing trims
(13.9 and 13.1 ps), the closing passes (close pass 11 from +2.8 ps) and the
heads pass (140 ps at the chain heads at FF). The setup rounds gave
setup-r1's figures, each round swapping pins on 6 or 7 cells and routing 12
to 14 nets again:

.. list-table::
   :header-rows: 1

   * - round
     - database measured
     - setup at SS, measured
   * - 1
     - ``7_5_heads``
     - -3.405 ps
   * - 2
     - round 1's output
     - +2.512 ps
   * - 3
     - round 2's output
     - -1.319 ps
   * - last
     - round 3's output
     - +4.597 ps, went on

Results:

- ``hsm_layer``: SIGNOFF PASS, 28 passed, ``lock`` and ``record`` judged.
  Its final netlist and DEF have release-r7's MD5 sums; setup +5.4 ps (func
  SS), hold +5.8 ps (shift FF).
- ``bonaire_hsm``: SIGNOFF FAIL, 29 passed, ``crossings`` failed: 16
  crossings from ``scan_in`` to the layers' scan inputs had no
  ``[[crossing]]`` entry. Sign-off takes an input with a false path as
  asynchronous, and the setup false path of 15db4ae made the scan inputs
  so; the checks run on release-r7's files (section above) had left
  ``crossings`` out. ``slack`` passed: setup +4.597 ps at func SS,
  +99.7 / +142.4 ps at TT / FF, hold +10.0 ps (FF). ``record`` passed
  against badbcfe's figures, and ``lock``, ``rtl``, ``clocks``,
  ``exceptions``, ``constrained`` and ``sdc`` passed. 5,363.7 um2 of cells,
  38,759 placed cells, power 136.73 mW, IR drop 1.17% on VDD and 1.04% on
  VSS (estimates). sign-off's export equals the flow's final files at both
  levels (``scripts/same_inputs.sh``).
- Own checks: 14 of 14. Flat timing: func setup +4.6 ps at SS, the same
  endpoint as sign-off's; the scan inputs' paths end at 20 SI pins, each
  with SE held at 0; hold +22.0 / +8.1 ps at SS / FF in both modes. The
  skew schedule: scheduled pins 10.5 ps off plan at SS (hit store 1's
  first buffer) and 12.9 ps at FF (hit store 3's second buffer), the 42
  scheduled registers within 8.3 / 0.0 ps, with release-r7's list;
  unscheduled ``core_clk`` skew 53.7 / 56.4 ps, insertion 438.4 ps at SS.
  SLVT 12.48%, hold buffers 178.6 um2 (3.33%) at the top; scan shift
  through 20 chains (19,341 flops, 2,103 cycles); XCHECK PASS; routed
  wires against pins on 40,607 nets.
- ``make handoff`` built both levels' views at badbcfe with the tree clean;
  its 12 SDC checks give the project SDC's slack.
- Failing demonstrations on the flow's final files, in a clean clone of
  badbcfe on the same build: ``make -f scripts/checks.mk
  own-checks-selftest OWN_SOURCE=flow`` refused 16 of 16 at the partition
  level, and 16 of 16 with ``SELFTEST_LEVEL=bonaire_hsm
  SELFTEST_CUT_CHAIN=19``.

release-r8b
-----------

Commit 781574a lists the scan inputs into the layers as static crossings in
mission mode (``signoff/bonaire_hsm.toml``); ``signoff run --only
crossings`` on release-r8's files then passed 7 of 7, with the entry among
those listed and not verified. ``signoff run signoff/bonaire_hsm.toml
--release`` then ran whole in a clean clone of 781574a on release-r8's build
(8 jobs):

- A first run with its out folder outside ``build/signoff_runs`` failed
  ``levels`` (no run of ``hsm_layer``'s own found for its GDS) and
  ``record`` (power 124.76 mW, the partitions' power not counted, against
  136.71), and passed the other 28 checks, ``crossings`` among them.
- The run again with its out folder beside release-r8's partition run
  (``build/signoff_runs/r8b_bonaire_hsm``, 12 jobs, 16 minutes): **SIGNOFF
  PASS, 30 passed**, ``lock``, ``levels`` and ``record`` judged. Setup
  +4.597 ps, hold +10.042 ps, power 136.73 mW, 25,951 timed endpoints, 8
  exceptions covering 44 endpoints.
- CI on 781574a in a clean clone with an empty HOME: ``ci: 12 passed, 0
  failed``, 574 s.

The partition's release-r8 sign-off and the top's release-r8b sign-off give
SIGNOFF PASS on the files of one build from an empty folder, but no single
``make signoff`` run has given SIGNOFF PASS at both levels: a release run of
781574a from an empty build folder has not been made.

release-r9
----------

``make signoff SIGNOFF_FLAGS=--release; make handoff`` in a clean clone of
commit 63001db beside the lock folder, with an empty build folder under
/var/cache, started at 04:32. It differs from release-r8's inputs by the
scan inputs' ``[[crossing]]`` entry of 781574a and by documents. Nothing
else ran beside it until ``make handoff``, beside which the failing
demonstrations ran (below).

.. list-table::
   :header-rows: 1

   * - step
     - minutes from the start
   * - partition built, with its timing views
     - 26
   * - ``hsm_layer`` sign-off (``--release``, 4 jobs)
     - 38
   * - top: clock tree
     - 42
   * - top: both layouts built (final stage and GDS)
     - 185
   * - own checks on the flow's final files
     - 195
   * - ``bonaire_hsm`` sign-off (``--release``, 6 jobs)
     - 208
   * - ``make handoff``
     - 216

Every line that the flow printed equals release-r8's, the trim rounds and
the setup rounds among them (-3.405, +2.512 and -1.319 ps, then +4.597 ps
on round 3's output, which went on). Both levels' final netlists and DEFs
have release-r8's MD5 sums; the SPEF and GDS files differ only in their
dates.

Results:

- ``hsm_layer``: **SIGNOFF PASS, 28 passed**, ``lock`` and ``record``
  judged; setup +5.4 ps (func SS), hold +5.8 ps (shift FF), IR drop 0.20%
  (VDD 0.195%, VSS 0.205%), power 2.99 mW.
- ``bonaire_hsm``: **SIGNOFF PASS, 30 passed**, ``lock``, ``levels`` and
  ``record`` judged; setup +4.597 ps at func SS, +99.7 / +142.4 ps at TT /
  FF; hold +10.042 ps (FF), +28.9 / +16.6 ps at SS / TT; port skew
  36.2 ps (func SS) and 36.9 ps (shift SS) against 44.6; 5,363.7 um2 of
  cells, 38,759 placed cells, power 136.73 mW, IR drop 1.17% on VDD and
  1.04% on VSS (estimates); 25,951 timed endpoints, 8 exceptions covering
  44 endpoints. Sign-off's export equals the flow's final files at both
  levels (``scripts/same_inputs.sh``).
- Own checks: 14 of 14, every output file equal to release-r8's but for
  the checkout's path in the simulators' logs: flat func setup +4.6 ps at
  SS, the scan inputs' paths ending at 20 SI pins with SE held at 0, flat
  hold +22.0 / +8.1 ps at SS / FF in both modes; scheduled pins 10.5 ps off
  plan at SS and 12.9 ps at FF, the 42 scheduled registers within 8.3 /
  0.0 ps; SLVT 12.48%, hold buffers 178.6 um2 (3.33%) at the top; scan
  shift through 20 chains; XCHECK PASS; routed wires against pins on
  40,607 nets.
- ``make handoff`` built both levels' views at 63001db with the tree clean
  in 8 minutes; its 12 SDC checks give the project SDC's slack (top func
  SS: +4.597 ps setup, +28.852 ps hold with either constraint set). The
  top's SS Liberty view differs from release-r8's in one table: the
  falling-edge ``cfg_clk_out`` arc's ``cell_rise`` reads -441.0 to
  -202.4 ps, where release-r8's read +207.3 to +445.8 ps from the same
  layout. The hand-off's copy of the skew schedule document is the
  checkout's, which named release-r8 until the documents were written again
  from this run.
- ``make -f scripts/checks.mk handoff-docs OWN_SOURCE=flow
  HANDOFF_DOCS_RUN=build/own_checks HANDOFF_DOCS_RUN_NAME=release-r9`` in
  the clone wrote the integration tables and the skew schedule again; only
  the run's name changed in them.
- Failing demonstrations on the flow's final files, in a clean clone of
  acd921f (63001db with one README line changed) on release-r9's build,
  beside ``make handoff``: ``make -f scripts/checks.mk own-checks-selftest
  OWN_SOURCE=flow`` refused 16 of 16 at the partition level, and 16 of 16
  with ``SELFTEST_LEVEL=bonaire_hsm SELFTEST_CUT_CHAIN=19``, flat timing
  with ``scan_en`` held high in mission mode among them.
- ``make -f scripts/checks.mk pin-wires-selftest SELFTEST_LEVEL=bonaire_hsm``
  in the same clone refused the swapped pin pair on the top's final
  database (``PIN WIRES FAIL``, 32 s).
