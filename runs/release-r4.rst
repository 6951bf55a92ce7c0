release-r4 to release-r6: release 1.2
======================================

release-r4
----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
c0eacf0 beside the lock folder, with an empty build folder under
/var/cache, started at 07:20. CI ran beside it for its first 9 minutes (on
the same commit, ``ci: 12 passed, 0 failed`` in 554 s) and the own checks'
failing demonstrations of the development tree for 25 minutes.

Stage times, minutes from the start of ``make signoff``, from the end time
of each stage's log:

.. list-table::
   :header-rows: 1

   * - step
     - release-r4
     - release-r3
   * - partition built, with its timing views
     - 32
     - 43
   * - ``hsm_layer`` sign-off (``--release``, 4 jobs)
     - 43
     - 56
   * - top: clock tree
     - 48
     - 59
   * - top: global route and its trim report
     - 57
     - 67
   * - top: detailed route
     - 62
     - 73
   * - top: routed trim and the routed repair at SS and FF
     - 76
     - 85
   * - top: closing passes (11; 10 in release-r3)
     - 114
     - 135
   * - top: final, final report in six sessions, GDS (all layouts built)
     - 117
     - 139
   * - own checks on the flow's final files
     - 125
     - 153
   * - ``bonaire_hsm`` sign-off (``--release``, 11 jobs)
     - 130
     - 161

Results:

- ``hsm_layer``: SIGNOFF PASS, 28 passed, ``lock`` judged. Its final
  netlist and DEF have release-r3's MD5 sums; its GDS is the same size and
  differs in 1,136 bytes, those read at the first structures lying in the
  header date fields. Its figures equal release-r3's (21,292 cells, 3,022.5
  um2, setup +8.145 ps, hold +4.788 ps, 2.9865 mW).
- ``bonaire_hsm``: SIGNOFF FAIL, 29 passed, failed ``record`` alone:
  ``power_mw`` read 135.85 against the 123.9 recorded in
  ``runs/signoff.csv``. That figure came from route-r11's development
  sign-off, which had no sign-off run of the partition beside it and so
  counted the four partitions by their Liberty views, which carry no power;
  release 1.1 read 135.8 mW. Every other check passed, among them ``lock``,
  ``goals``, ``slack``, ``clocks``, ``ir``, ``drc`` and ``lvs``.
- The top's final netlist and DEF have route-r11's MD5 sums: the
  development run repeats the release build exactly.
- Own checks: 12 of 13 passed; the miss is the skew schedule at SS (the
  ``clock_skew`` row of ``signoff/pending``). ``make signoff`` therefore
  ended with status 1, and the script that ran it stopped there, so
  ``make handoff`` did not run.

The power figure was then written again by sign-off itself on release-r4's
database (``signoff run --only power --record``, with the partition's run
beside it: 135.849 mW), and committed (451745f) with documents only.

release-r5
----------

``make signoff SIGNOFF_FLAGS=--release; make handoff`` in a clean clone of
commit 451745f beside the lock folder, on a copy of release-r4's build
folder (/var/cache, copied with its dates), started at 09:36. 451745f
differs from c0eacf0 only in the recorded power figure and in documents, so
no flow stage's inputs changed: every stage was found up to date by content,
and only the two GDS files were written again, since their rule also follows
the date of ``flow/scripts/gds.py``. This run is not a rebuild from an
empty build folder; that rebuild of 451745f is still to be run.

::

    SIGNOFF PASS hsm_layer: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS bonaire_hsm: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

``lock`` passed at both levels and ``record`` at both against
``runs/signoff.csv`` as committed. The top's figures are release-r4's:
setup +15.221 ps (func SS), hold +10.013 ps (func and shift FF), 135.85 mW,
44,600.2 um2, 278,932 um of wire, clock slew 46.0 ps at TT, static drop
1.17% VDD and 1.23% VSS (estimates). Own checks 12 of 13, as in release-r4:
the skew schedule misses at SS (hit store 3's first buffer 25.5 ps, result
FIFO 3 21.0 ps); at FF every pin is within 7.5 ps. Sign-off and own checks
took 27 minutes. ``make signoff`` ended with status 2 on that own check,
and ``make handoff`` then built every view of both levels in 9 minutes; its
manifest records commit 451745f with the tree clean, and each hand-off SDC
gives the project SDC's slack at every mode and corner of both levels (12
of 12; top func SS setup +15.221 ps, FF hold +10.013 ps).

CI: ``.ci/run`` with an empty HOME in a clean clone passed on c0eacf0
(``ci: 12 passed, 0 failed``, 554 s, beside release-r4).

release-r6
----------

``make signoff SIGNOFF_FLAGS=--release; make handoff`` from a clean clone of
commit 7f356bb beside the lock folder, with an empty build folder under
/var/cache, started at 12:15 with nothing else running on the machine.
7f356bb differs from 451745f only in documents and in the own checks'
failing demonstrations (``scripts/checks.mk``, ``scripts/clock_skew.tcl``,
``scripts/cell_mix.tcl``); its flow, constraints, settings and
``runs/signoff.csv`` are 451745f's. The single-threaded script
``scripts/pin_wires.py`` ran beside it (record pinwires-r1).

.. list-table::
   :header-rows: 1

   * - step (minutes from the start, end time of each stage's log)
     - release-r6
     - release-r4
   * - partition built, with its timing views
     - 26
     - 32
   * - ``hsm_layer`` sign-off (``--release``, 4 jobs)
     - 37
     - 43
   * - top: clock tree
     - 41
     - 48
   * - top: global route and its trim report
     - 49
     - 57
   * - top: detailed route
     - 55
     - 62
   * - top: routed trim and the routed repair at SS and FF
     - 68
     - 76
   * - top: closing passes (11)
     - 105
     - 114
   * - top: final, final report in six sessions, GDS (all layouts built)
     - 108
     - 117
   * - own checks on the flow's final files
     - 116
     - 125
   * - ``bonaire_hsm`` sign-off (``--release``, 11 jobs)
     - 120
     - 130
   * - ``make handoff``
     - 7 more
     - not run (9 in release-r5)

::

    SIGNOFF PASS hsm_layer: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS bonaire_hsm: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

- ``lock`` and ``record`` passed at both levels; ``record`` judged the
  committed ``runs/signoff.csv``.
- ``hsm_layer``: its final netlist and DEF have release-r3's and
  release-r4's MD5 sums, and its figures are release-r3's: 21,292 cells,
  3,022.5 um2, setup +8.145 ps (func SS), hold +4.788 ps (shift FF),
  2.9865 mW, static drop 0.24%.
- ``bonaire_hsm``: its final netlist and DEF have release-r4's MD5 sums.
  Sign-off's figures: die 378.00 x 117.99 um (44,600.22 um2), core 43,533.5
  um2, 36,555 placed cells, 5,000.4 um2, 278,932 um of wire, setup +15.221 ps
  (func SS), hold +10.013 ps (func and shift FF), 135.85 mW, static drop
  1.23% on the worse rail, clock slew 46.0 ps at TT; the macros' views are
  typical only, so power and drop are estimates.
- ``scripts/same_inputs.sh``: sign-off's exported netlists and extractions
  equal the flow's final files at both levels, so the own checks' inputs
  were sign-off's.
- Own checks: 12 of 13 passed, as in release-r4. Flat timing in both modes
  at SS and FF, scan shift and its poisoned-input runs at both levels, the
  four-state reset check and the cell mix at both levels passed. The skew
  schedule passed at FF (all 18 pins within 7.5 ps; ``core_clk`` skew 70.3
  ps, insertion 270.6 ps) and missed at SS (scheduled pins off plan by
  25.5 ps at worst, limit 15), the ``clock_skew`` row of
  ``signoff/pending``. ``make signoff`` ended with status 2 on that miss.
- ``make handoff``: every view of both levels in 7 minutes; the manifest
  records commit 7f356bb with the tree clean, and each hand-off SDC gives
  the project SDC's slack at every mode and corner of both levels (12 of
  12; top func SS setup +15.221 ps, FF hold +10.013 ps; partition func SS
  setup +8.145 ps, shift FF hold +4.788 ps).
- ``make -f scripts/checks.mk own-checks-selftest OWN_SOURCE=flow`` in the
  same clone after the hand-off, on release-r6's final files: 13 of 13 bad
  inputs refused in 9 minutes (a halved clock period, scheduled offsets
  moved at SS and FF, an FF offset off its rule, the ``cfg_clk`` gate at the
  old 0.6 ratio, a register taken 300 ps late for skew and for insertion, a
  cut scan chain, a poisoned scan input, no core reset, a changed export,
  and the SLVT and hold-buffer shares).

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release-r3 (release 1.1)
     - release-r4 and release-r6 (release 1.2)
   * - die (um)
     - 378.00 x 144.45
     - 378.00 x 117.99
   * - die area (um2; goal of release 1.2 at most 45,400)
     - 54,602.1
     - 44,600.2
   * - core area (um2)
     - 53,478.3
     - 43,533.5
   * - standard-cell utilization of the rows above the partitions (``scripts/rows_above.tcl``)
     - 20.2%
     - 33.4%
   * - wire (um)
     - 271,014
     - 278,932
   * - placed cells (flow's count)
     - 37,007
     - 36,555
   * - standard-cell area (um2, sign-off's figure)
     - 5,067.7
     - 5,000.4
   * - setup, every mode and corner (ps)
     - +1.599 (func SS)
     - +15.221 (func SS)
   * - hold, every mode and corner (ps)
     - +7.419 (func and shift FF)
     - +10.013 (func and shift FF)
   * - power (mW, TT, workload; estimate)
     - 135.8
     - 135.85
   * - static drop VDD / VSS (limit 2%; estimate)
     - 1.14% / 1.06%
     - 1.17% / 1.23%
   * - clock slew at TT (ps, limit 60)
     - 48.4
     - 46.0
   * - ``core_clk`` skew, flat, SS / FF (ps, limit 100)
     - 73.5 / 79.8
     - 98.0 / 70.3
   * - ``core_clk`` insertion at SS, flat (ps, limit 595)
     - 406.4
     - 436.1
   * - scheduled pins, worst error SS / FF (ps, limit 15)
     - 15.7 (request FIFO 3) / 18.1 (``cfg_clk`` gate)
     - 25.5 (hit store 3, first buffer) / 7.5
   * - hold buffers (own ``cell_mix``, limit 10%)
     - 258.5 um2, 5.10%
     - 208.0 um2, 4.16%
   * - SLVT share (limit 32%)
     - 10.08%
     - 11.07%
   * - ``make signoff`` (minutes)
     - 161
     - 130

The partition's figures are the same in both. Release-r3's figures are from
its record; release 1.2's from release-r4's sign-off report and own checks,
and from ``scripts/rows_above.tcl`` on both final databases. The skew and
the insertion rose because the useful-skew pass put ``tag_errors[61]``
behind two buffers of its own, which made it the latest ``core_clk``
register (436.1 ps at SS). Figures at the top rest
on the macros' typical-only views, so they are estimates.
