signoff-r1: first whole sign-off of hsm_layer
=============================================

``signoff run signoff/hsm_layer.toml`` on the first routed partition
(``INGRESS_DEPTH`` 8, commit 4dd921a and the flow of this run), with the flow's
own extraction showing setup WNS +71.0 ps at SS and hold +3.3 ps at FF before
the run. Verdict::

    SIGNOFF FAIL hsm_layer (not signed off): 19 passed; failed: gatesim, routing, drc, lvs,
    slack, electrical, sdc, record

Passed: lock, design, placement, bench, coverage, grid, size, structure,
equiv, rtl, crossings, parasitics, corners, constrained, clocks, exceptions,
mutants, power (2.93 mW) and ir.

Failing checks by class
-----------------------

.. list-table::
   :header-rows: 1

   * - class
     - check and tool lines
     - cause
   * - simulation
     - gatesim: ``join_engine.sv:791: Assertion failed`` at time 0 from
       random starts, in every run on the synthesized netlist
     - The RTL assertions of the top, simulated around the partition's
       netlist, are armed by reset registers that start at random values.
       The assertions now wait for a reset of four cycles (a change to the
       RTL's assertions only, applied after this run).
   * - routing
     - routing: 7,327 ``Min_Area`` on M2, 1,844 ``Corner_Spacing`` on M3, and
       more; ``note: no wire has a patch: extract_parasitics drops them``
     - The final database was written after parasitic extraction, which drops
       the router's patches. Write the database and DEF before extraction.
   * - layout against GDS
     - lvs and drc: ``gds/wires: 21 wires, vias or pins of the database are
       missing from the GDS`` on M2; drc ``V1.M2.EN.2`` 12,332 and
       ``M3.S.6`` 1,158 markers
     - The same missing patches, and 21 M2 shapes not streamed.
   * - timing
     - slack: ``setup/func/SS: -0.003174 ns``, ``stat_sel[2]`` to
       ``stat_data[13]``, one endpoint
     - The status port's 40% budget path through the counter select.
   * - electrical
     - electrical: 3,398 pins over the slew limit, worst
       ``link[0].u_ingress.entry[30]$_DFF_P_/SE`` at 40.7 ns
     - ``scan_en`` reaches every scan flop's SE pin unbuffered. It is held by
       case analysis in ``func``, but its slew is still checked.
   * - constraints
     - sdc: ``output_delay/func: scan_out[0], scan_out[1], scan_out[2]``
       measured against the mean clock arrival
     - The link-clock scan outputs carry a budget on ``lnk_clk`` without
       ``at_mean_arrival``.
   * - records
     - record: ``runs/signoff.csv has no row for hsm_layer``
     - No recorded run yet.
