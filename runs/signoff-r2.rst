signoff-r2: hsm_layer signed off
================================

``signoff run signoff/hsm_layer.toml --record`` on the partition after the
fixes that signoff-r1 called for. Verdict::

    SIGNOFF PASS hsm_layer

Fixes between the two runs
--------------------------

- The final database and DEF are written before parasitic extraction, so the
  router's patches stay: routing, drc and lvs went from 7,327 ``Min_Area``
  markers on M2, 12,332 ``V1.M2.EN.2`` markers and 21 missing GDS shapes to
  none.
- ``scan_en`` is buffered to the scan flops: 3,398 slew violations, worst
  40.7 ns, went to none.
- The flow reads the written SPEF into each corner when it judges timing, so
  its figure matches sign-off's (-4.5 against -3.2 ps on the status path
  before the fix), and global routing repairs to a 20 ps setup margin. The
  status path ``stat_sel`` to ``stat_data`` then closed.
- The RTL assertions of the top wait for a reset of four cycles, so gatesim
  passes from random starts.
- The link-clock scan outputs are budgeted from the mean clock arrival. This
  changed only the SDC; the layout was built with the previous one, and slack
  and sdc were rerun with the new one and passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed WNS and TNS at SS, ideal clocks (flow)
     - -3.4 ps, -18.6 ps
   * - die
     - 85.86 x 57.24 um (4,914.6 um2), 3:2
   * - core utilization
     - 65.9% (cells, taps and fill of the repair over the core)
   * - synthesized cells / placed cells
     - 17,852 / 21,268
   * - setup slack, worst mode and corner (SS)
     - +15.5 ps
   * - hold slack, worst (shift at FF)
     - +4.3 ps; +8.8 ps in ``func`` at FF
   * - clock latency, ``core_clk`` at SS
     - 119.8 ps, skew 28.8 ps, clock slew 37.9 ps at TT
   * - hold buffers (own script)
     - 2,399 cells, 174.9 um2, 5.79% of standard-cell area (limit 8%)
   * - SLVT (own script)
     - 1,837 of 21,268 instances, 8.64% (limit 32%)
   * - router violations, DRC markers judged
     - 0, 0 (15,409 markers in rules that stock blocks also break)
   * - power on the workload, static IR drop
     - 2.96 mW, 0.21% (1.45 mV)
   * - mutants caught, all / control
     - 93.3% / 80%
   * - lines and branches covered
     - 100% / 100%

The macros' typical-only timing does not enter the partition, which holds
none. The figures are recorded in ``runs/signoff.csv``.
