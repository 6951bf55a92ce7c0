signoff-r6: both levels' whole sign-off runs after the closure rebuild
=====================================================================

Partition
---------

``signoff run signoff/hsm_layer.toml --record -j 4`` (commit e974ade) on the
partition's database, unchanged since signoff-r3 and rebuilt identically in
release-r1, under the current lock (with the die-area goal of 4,865 to
4,915 um2) and the new bench cases of mutants-r3, took 25 minutes::

    SIGNOFF PASS hsm_layer: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    figures: die_area_um2=4914.6 setup_slack_ns=0.008145
    hold_slack_ns=0.004788 power_mw=2.9865

``signoff run signoff/hsm_layer.toml --release -j 3`` (commit 00028b6) on the
same database took 35 minutes and also passed, with ``record`` checked
against ``runs/signoff.csv`` (16 of 16 figures)::

    SIGNOFF PASS hsm_layer: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

The partition's power moved from 2.99253 to 2.9865 mW with the bench's new
activity; every other figure equals signoff-r3.

Top
---

``signoff run signoff/bonaire_hsm.toml --record -j 11`` on the database of
route-r4 (commit 00028b6) took 34 minutes. Its verdict, SIGNOFF FAIL, has
two causes that are not in the design's timing or layout::

    ERROR rtl, structure, crossings, equiv, power (and ir after it), gatesim:
          final.v:114991: ERROR: Cannot add cell `\clock_trim_1' because a
          signal with the same name was already created
    FAIL  clocks: nothing fails under the pending row bonaire_hsm:clocks:
          remove the row

The routed clock trim had named a delay cell and its output net alike, which
a Verilog netlist cannot hold. The trim now names the net apart, and the
final stage renames any such net (commit ecbf32f); the database was finished
again from the same routed database and signed off once more (run
signoff-r7). The clocks row had been written before the run and is removed.

Every check that could read the layout ran::

    PASS  lock, design, bench, coverage, size, grid, placement, mutants,
          parasitics, corners, macros, lvs, routing, exceptions,
          constrained, sdc, drc, levels, goals, clocks (13 of 14 items;
          clock slew met at every corner)
    OPEN  slack: hold/shift SS -16.5 ps and TT -4.3 ps, scan_in[19] to
          u_axi_regs.configuration[5]/SI, 1 endpoint; setup met everywhere
          (+0.5 ps at func SS), func hold met everywhere
    OPEN  electrical: slew/func and shift, SS 0.334 ns (20 pins), TT
          0.348 ns (25), FF 0.378 ns (35), at _36708_/A and its neighbours,
          the loads of place9301 (BUFx24, 92 pins, run_ready[0] to result
          queue 0's skid register)

Against signoff-r5: the request port's hold (-20.5 ps at FF) and the shift
output hold at ``cfg_clk_out`` (-41.9 ps) are gone, and so is the clock slew
at one leaf (83.8 ps); setup went from +2.6 to +0.5 ps at func SS. The slew
at the two configuration nets is gone, and a new one stands on the skid
enable.

Second top run (signoff-r7)
---------------------------

The route-r4 database was finished again at commit ecbf32f, whose final
stage renames any net that shares a name with an instance (``FLW-0041 1
clock nets renamed``); routing and cells are unchanged. ``signoff run
signoff/bonaire_hsm.toml --record -j 12`` then took about 37 minutes::

    SIGNOFF OPEN bonaire_hsm (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  lock, design, coverage, bench, size, structure, equiv, crossings,
          placement, gatesim, grid, power, mutants, parasitics, corners,
          lvs, ir (VDD 1.10%, VSS 1.06%), macros, routing, clocks,
          exceptions, constrained, sdc, drc, rtl, levels, goals
    OPEN  slack: hold/shift SS -16.5 ps and TT -4.3 ps, scan_in[19] to
          u_axi_regs.configuration[5]/SI
    OPEN  electrical: slew 0.334 / 0.348 / 0.378 ns at SS / TT / FF on the
          loads of place9301

The own checks on this run's netlist and parasitics
(``build/own_checks/route-r4b``) give the figures of route-r4: flat timing
passes in both modes at SS and FF, and the schedule stays 39.4 ps off at
request FIFO 0.

Trial of the shift constraints
------------------------------

Before the rebuild, ``signoff run signoff/bonaire_hsm.toml --only
sdc,slack,clocks,constrained -j 3`` on route-r3's database with
``cfg_clk_out`` as a generated clock in shift gave sdc 26 of 26 and
constrained 19 of 19 passed, and the output hold miss at ``cfg_clk_out``
(-41.9 ps at FF in signoff-r5) no longer appeared; clocks failed only on the
leaf slew of route-r3. The same trial showed the AXI4-Lite inputs missing
hold by 8.3 ps at func FF, which led to the flow's hold pass at FF alone.
