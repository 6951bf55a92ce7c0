release-r2: make signoff and make handoff from a clean checkout
===============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
722e701, with an empty build folder, on a machine with nothing else running
(15 cores), at the recipe's thread shares: the partition's flow at 14
threads beside the top's synthesis, the top's flow to its clock tree at 11
beside the partition's sign-off (4 jobs), the rest of the top's flow at 15,
then the top's sign-off (11 jobs) beside the own checks on the flow's final
files. ``make handoff`` followed in the same clone. Both sign-off runs used
the release bars (``--release``), which add the ``record`` check against
``runs/signoff.csv`` (as committed, from signoff-r13) and allow no open row.
The clone has no lock folder beside it, so ``lock`` was not applicable
there; ``signoff run ... --only lock`` on the same commit in the project's
checkout passed at both levels (2 of 2 locked files equal).

Stage times
-----------

Minutes from the start of ``make signoff``, from the end time of each
stage's log:

.. list-table::
   :header-rows: 1

   * - step
     - ended after (min)
   * - partition: synthesis, floorplan, grid, placement
     - 3
   * - partition: clock tree
     - 10
   * - partition: global and detailed routing, routed repair, final, GDS
     - 29
   * - partition: timing views at SS, TT and FF (one corner a session)
     - 29
   * - top: floorplan to placement
     - 36
   * - ``hsm_layer`` sign-off (``--release``, 4 jobs)
     - 41
   * - top: clock tree
     - 45
   * - top: global route (57), detailed route (67), routed trims and repair
     - 80
   * - top: closing passes 1 to 11
     - 119
   * - top: final and GDS (all layouts built)
     - 123
   * - own checks on the flow's final files
     - 132
   * - ``bonaire_hsm`` sign-off (``--release``, 11 jobs)
     - 140
   * - ``make signoff`` in all
     - 140
   * - ``make handoff`` (afterwards, on its own)
     - 9 more

The machine is faster than the one of release-r1 (335 minutes on 8 flow
threads beside a second flow run), which was 29 minutes for the partition
here against about 70 estimated from route-r5's stage times.

Closing passes
--------------

The top's closing passes (``close(passes)`` of ``flow/bonaire_hsm.tcl``),
each in a session of its own on a new extraction, read as follows in the
flow's view (worst slack before each pass):

.. list-table::
   :header-rows: 1

   * - close
     - pass
     - before
     - repair
   * - 1, 2
     - clock trims
     - hit store 3 buffer 1 17.7 ps off plan
     - offset buffers sized; every hit-store pin within 6.9 ps after close 2
   * - 3
     - electrical, FF
     - slew on ``net9301`` (92 loads)
     - loads split among 4 buffers
   * - 4
     - mission, SS
     - setup +11.6 ps, hold +8.0 ps
     - 1 hold buffer
   * - 5
     - mission, TT
     - setup +100.2 ps, hold +14.2 ps
     - none
   * - 6
     - mission, FF
     - hold +2.8 ps (51 endpoints under the 10 ps margin)
     - 5 hold buffers
   * - 7
     - shift, SS, chain heads 210 ps
     - hold -158.6 ps
     - 23 hold buffers
   * - 8
     - shift, TT, chain heads 45 ps
     - hold +4.6 ps
     - 1 hold buffer
   * - 9
     - shift, FF, chain heads 40 ps
     - hold -5.2 ps
     - 8 endpoints repaired
   * - 10
     - shift, SS, on the routing of close 7
     - hold -4.3 ps
     - 3 hold buffers
   * - 11
     - mission, SS
     - setup +11.7 ps, hold +26.3 ps
     - none

Close 10 found the chain heads 4.3 ps short once close 7's buffers were
routed, as route-r6 had found by flat timing (-10.9 ps in the flow's view
there), and mended them; flat shift hold at SS is +19.0 ps on this
database, where route-r6 read -19.0 ps.

The final stage's own report (both corners loaded, constraints read before
any extraction) reads setup -15.6 ps and hold -138.0 ps; that session is
not a sign-off view, and the closing passes, sign-off and the hand-off SDC
checks all read +11.7 ps and +4.3 ps. It is left as it is.

Sign-off
--------

::

    SIGNOFF PASS hsm_layer: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS bonaire_hsm: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults

Partition figures equal signoff-r6, signoff-r8 and signoff-r10 to the last
digit written (21,292 cells, 3,022.52 um2, 128,425 um of wire, setup
+8.145 ps, hold +4.788 ps, 2.9865 mW, drop 0.24%).

Top figures (``build/signoff_runs/full_bonaire_hsm/report.json``), with
signoff-r13 (route-r6) beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - release-r2
     - signoff-r13
   * - placed cells (flow's count)
     - 37,077
     - 37,072
   * - standard-cell area (um2, sign-off's figure)
     - 5,092.2
     - 5,091.8
   * - wire (um)
     - 271,597
     - 271,594
   * - setup, every mode and corner (ps)
     - +11.698 (func SS, ``stored_tag[4]`` to ``tag_errors[61]``)
     - +11.695
   * - hold, every mode and corner (ps)
     - +4.3 (func and shift FF)
     - +4.3
   * - max slew, worst pin (ns, limit 0.32)
     - 0.276 at SS
     - met
   * - clock slew at TT (ps, limit 60)
     - 48.4
     - 48.4
   * - static drop VDD / VSS (limit 2%)
     - 1.10% / 1.06% (estimate: typical-only macro views)
     - 1.10% / 1.06%
   * - power (mW)
     - 135.8, 122.5 of it the macros' and partitions'
     - 135.8
   * - routing and DRC violations
     - 0
     - 0

Own checks
----------

On the flow's final netlists and extraction; ``scripts/same_inputs.sh`` then
found sign-off's export equal to those files at both levels (netlist and
every corner's extraction), so the checks were not run again. 12 passed, 1
failed:

- Flat timing, mission mode: setup +8.2 ps and hold +26.3 ps at SS, hold
  +4.3 ps at FF; shift mode: hold +19.0 ps at SS and +9.4 ps at FF.
- ``core_clk`` skew across the hierarchy 72.0 ps at SS and 64.5 ps at FF
  (limit 100); insertion at SS 397.1 ps (``core_clk``), 144.1 ps
  (``lnk_clk``) and 353.1 ps (``cfg_clk``), within 595 / 714 ps.
- **Skew schedule at SS: FAIL**, result FIFO 2's ``rclk`` 39.5 ps from the
  mean against +20 planned, 19.5 ps off plan (limit 15); the other 17
  scheduled pins within 13.6 ps. As on route-r5c and route-r6; open in
  ``signoff/pending``.
- Scan shift through the top's 20 chains (18,988 flops, SCAN PASS, 1,999
  shift cycles) and the partition's 4 (3,397 flops, 1,157 cycles); both
  poisoned-input runs fail as they must.
- The four-state reset check (XCHECK PASS).
- Cell mix: hold buffers 282.4 um2, 5.54% of 5,092.2 um2 at the top (limit
  10%) and 171.0 um2, 5.66% of 3,022.5 um2 in the partition (limit 8%); SLVT
  10.84% and 10.15% (limit 32%).

``make signoff`` therefore ended with status 1 after printing both verdicts.

Hand-off
--------

``make handoff`` built every view of both levels in 9 minutes: database,
GDS, abstract LEF, Liberty at SS, TT and FF, netlists with and without
physical cells, SPEF and the SDC of each mode and corner. Each hand-off SDC,
read in a fresh OpenSTA session with the hand-off files alone, gives the
project constraints' worst setup and hold slack at each level, mode and
corner (12 of 12 pass; top func SS +11.698 / +26.272 ps, func FF +140.929
/ +4.341 ps). The manifest names commit 722e701 with the tree marked
changed: the top's routing stage rewrites ``runs/bonaire_hsm_route.png`` in
the checkout, the only changed file.

``make handoff-docs HANDOFF_DOCS_RUN=build/own_checks
HANDOFF_DOCS_RUN_NAME=release-r2`` then wrote ``doc/skew_schedule.rst`` and
``doc/integration_tables.rst`` from this run's own checks and databases.
