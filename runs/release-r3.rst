release-r3: release 1.1, make signoff and make handoff from a clean checkout
============================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
fe6ac46 beside the project's lock folder, so that ``lock`` was judged at both
levels, with an empty build folder, at the recipe's thread shares. ``make
handoff`` followed in the same clone. The machine also ran route-r7's
closing passes for the first 55 minutes, then its own checks and CI (about
10 minutes), and from 20:21 to 20:58 a sign-off run of route-r7's database
(6 jobs), so the stage times below are longer than on an idle machine.

Stage times
-----------

Minutes from the start of ``make signoff``, from the end time of each
stage's log:

.. list-table::
   :header-rows: 1

   * - step
     - release-r3
     - release-r2
   * - partition built, with its timing views
     - 43
     - 29
   * - ``hsm_layer`` sign-off (``--release``, 4 jobs)
     - 56
     - 41
   * - top: clock tree
     - 59
     - 45
   * - top: global route and its trim report
     - 67
     - 57
   * - top: detailed route
     - 73
     - 67
   * - top: routed trim and the routed repair at SS and FF
     - 85
     - 80
   * - top: closing passes (10; 11 in release-r2)
     - 135
     - 119
   * - top: final, final report in six sessions, GDS (all layouts built)
     - 139
     - 123
   * - own checks on the flow's final files
     - 153
     - 132
   * - ``bonaire_hsm`` sign-off (``--release``, 11 jobs)
     - 161
     - 140
   * - ``make handoff`` (afterwards, on its own)
     - 11 more
     - 9 more

The top's closing passes took 50 minutes for 10 passes, against 39 minutes
for 11 in release-r2. Three of them changed nothing (the second trim, slew
at FF and the last mission pass at SS, 3.2 minutes together), as in route-r7,
and were left out of the flow after this release (commit dcb496f: 7 passes).
The top's database equals route-r7's: its final netlist and DEF have the
same MD5 sums, so the mission pass at TT that route-r7 still ran changed
nothing there either.

Sign-off
--------

::

    SIGNOFF PASS hsm_layer: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS bonaire_hsm: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The partition's figures equal release-r2's to the last digit written
(21,292 cells, 3,022.52 um2, 128,425 um of wire, setup +8.145 ps, hold
+4.788 ps, 2.9865 mW, drop 0.24%).

Top figures (``build/signoff_runs/full_bonaire_hsm/report.json``), with
release-r2 beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - release-r3
     - release-r2
   * - placed cells (flow's count)
     - 37,007
     - 37,077
   * - standard-cell area (um2, sign-off's figure)
     - 5,067.7
     - 5,092.2
   * - wire (um)
     - 271,014
     - 271,597
   * - setup, every mode and corner (ps)
     - +1.599 (func SS)
     - +11.698 (func SS)
   * - hold, every mode and corner (ps)
     - +7.419 (func and shift FF)
     - +4.341 (func and shift FF)
   * - max slew, worst pin (ns, limit 0.32)
     - 0.276 at SS
     - 0.276 at SS
   * - clock slew at TT (ps, limit 60)
     - 48.4
     - 48.4
   * - ``core_clk`` skew (sign-off's figure, ps)
     - 73.9
     - see release-r2
   * - static drop VDD / VSS (limit 2%, estimate: typical-only macro views)
     - 1.14% / 1.06%
     - 1.10% / 1.06%
   * - power (mW)
     - 135.8, 122.5 of it the macros' and partitions'
     - 135.8
   * - routing and DRC violations
     - 0
     - 0

``lock`` passed at both levels (the clone stands beside the lock folder),
and ``record`` passed at both against ``runs/signoff.csv`` as committed
(from signoff-r13): the top's setup slack moved by 10.1 ps, within 2% of the
period.

The final stage's own report now reads the same slacks as sign-off: setup
+1.599 ps at func SS and hold +7.419 ps at func and shift FF, where
release-r2's final report read -15.6 ps and -138.0 ps.

Own checks
----------

On the flow's final netlists and extraction, 11 of 13 passed:

- Flat timing, mission mode: setup +8.1 ps and hold +26.0 ps at SS, hold
  +7.4 ps at FF; shift mode: hold +16.4 ps at SS and +9.4 ps at FF.
- ``core_clk`` skew across the hierarchy 73.5 ps at SS and 79.8 ps at FF
  (limit 100); insertion at SS 406.4 ps (``core_clk``), 143.7 ps
  (``lnk_clk``) and 340.4 ps (``cfg_clk``), within 595 / 714 ps.
- **Skew schedule at SS: FAIL**, request FIFO 3 15.7 ps off plan (limit 15);
  every other pin within 12.4 ps. Result FIFO 2, release-r2's miss at
  +19.5 ps, lands at +5.4 ps.
- **Skew schedule at FF: FAIL**, the ``cfg_clk`` gate 18.1 ps and
  ``cfg_clk_out`` 17.7 ps early against the 0.6 rule's plan; every other
  pin within 11.3 ps. ``cfg_clk_out`` read 23.2 ps early in release-r2.
- Scan shift through the top's 20 chains (18,988 flops, SCAN PASS, 1,999
  shift cycles) and the partition's 4 (3,397 flops, 1,157 cycles); both poisoned-input runs fail as they must.
- The four-state reset check (XCHECK PASS).
- Hold buffers 258.5 um2, 5.10% of the top's standard-cell area, and 171.0
  um2, 5.66%, of the partition's; SLVT 10.08% and 10.15%.

The causes of the three misses are traced in the route-r7 record.

``make own-checks-selftest OWN_SOURCE=flow`` on route-r7's files (the same
netlists and extraction) refused all 9 bad inputs, among them every planned
offset moved by 40 ps at SS (47.9 ps off) and at FF (58.1 ps off), and a
schedule whose FF offset departs from the rule. While the schedule misses at
both corners anyway, the two moved-offset cases would fail even if the bad
input did nothing. Open in
``signoff/pending``.

Hand-off
--------

``make handoff`` was started by hand once ``make signoff`` had ended with
status 1 (the skew schedule), since the script that ran both stopped at
that status. Every view of both levels was built in 11 minutes, and each of
the 12 hand-off SDC checks gave the project SDC's slack (top func SS setup
+1.599 ps, FF hold +7.419 ps). The manifest records every file as built at
fe6ac46 with the tree clean: the flow no longer writes the pictures into
``runs/``, and ``make pictures`` copied them there afterwards.

CI
--

``env -i PATH=... HOME= bash .ci/run`` in a clean clone of fe6ac46 ended
with ``ci: 10 passed, 0 failed`` after 6 minutes.
