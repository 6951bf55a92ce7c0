signoff-r3: the partition rebuilt and signed off
================================================

``make final-hsm_layer views-hsm_layer`` (8 threads) rebuilt ``hsm_layer``
from a clean build folder on commit 7c5fae1, which carries the partition's
scan output budgets at their mean arrival and the RTL assertions that wait
for reset. ``signoff run signoff/hsm_layer.toml --record -j 5`` then ran
whole on that database, with the test cases of commit a7fb32d (the design and
flow files are those of 7c5fae1)::

    SIGNOFF PASS hsm_layer: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The flow took 80 minutes from synthesis to the views (global-route repair was
34 of them, from -27.7 ps), and the sign-off run 15 minutes on 5 cores.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-r2 (4893c7e)
     - signoff-r3 (7c5fae1, a7fb32d)
   * - setup slack, worst mode and corner
     - +15.5 ps
     - +8.1 ps (func, SS)
   * - hold slack, worst mode and corner
     - +4.3 ps
     - +4.8 ps (shift, FF); +7.7 ps in func at FF
   * - cells placed, cell area
     - 3,018.5 um2
     - 21,292, 3,022.5 um2 (66.0% of the core)
   * - ``core_clk`` mean latency, skew (SS)
     - 119.8 ps, 28.8 ps
     - 121.4 ps, 32.5 ps
   * - static IR drop, VDD / VSS
     - 0.21%
     - 0.24% / 0.22%
   * - power, workload at TT
     - not recorded
     - 2.99 mW (0.85 mW of it in the clock)
   * - router and deck violations
     - 0
     - 0

The project's own checks on this database: ``cell_mix`` gave 2,346 hold
buffers (171.0 um2, 5.66% against 8%) and 10.15% SLVT instances (against
32%), and ``scan_shift`` passed its four chains (832, 832, 832 and 901
flops). Flat timing with the top waits for the routed top.

Hold in func at FF is +7.7 ps. Flat timing at the top is expected to read a
few picoseconds worse inside the partition than this run, so the partition
keeps its hold margin for that.
