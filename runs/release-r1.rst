release-r1: make signoff from a clean checkout
==============================================

``make signoff`` ran in a fresh clone of commit 870bde4, with an empty build
folder and an empty HOME, flow at 8 threads and sign-off at its default core
count. The machine ran a second flow (route-r3) and its sign-off at the same
time, so the times below are those of a shared machine.

.. list-table::
   :header-rows: 1

   * - step
     - ended after
   * - every layout built (partition, its views, top to GDS)
     - 233 minutes
   * - ``hsm_layer`` sign-off
     - 247 minutes
   * - ``bonaire_hsm`` sign-off
     - 298 minutes
   * - the project's own checks, and ``make signoff`` in all
     - 335 minutes

The rebuild gave the same databases as the runs that had been made stage by
stage: every figure that sign-off recorded agrees with signoff-r3 and
signoff-r4 to the last digit written (partition 21,292 cells, 3,022.52 um2,
128,425 um of wire, setup +8.1 ps, hold +4.8 ps; top 34,397 cells,
4,702.33 um2, 259,635 um, setup +13.8 ps, hold -125.0 ps at ``scan_in[19]``
and -36.4 ps on the request port, VSS drop 2.574%).

Verdicts: ``SIGNOFF PASS hsm_layer`` (26 passed); ``SIGNOFF OPEN
bonaire_hsm`` (26 passed; open under that commit's pending rows: ir, slack,
electrical).

The own checks, as that commit had them: scan shift at both levels, the
reset X check and the cell mix at both levels pass; flat timing (four runs)
and flat skew (two) fail with the figures of route-r2. ``make signoff``
therefore ended with status 1, after printing every verdict.
