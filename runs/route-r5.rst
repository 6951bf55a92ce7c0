route-r5: the top rebuilt from an empty build folder, with closing passes after the routed repair
=================================================================================================

The machine's build folder was empty at the start of this round, so the top
was built again from synthesis (flow at 8 threads, commits 86a37bb to
b290bdf, none of which changes a stage ahead of the routed repair), on the
partition views rebuilt in signoff-r8. The stages up to the routed repair
are those of route-r4; what follows it is new:

- The routed repair (``7_3_eco``) runs its mission pass alone at the top.
  Its hold pass at FF and its shift passes are left to the closing passes.
- Closing passes (``flow/scripts/close.tcl``, ``7_4_close1`` to
  ``7_4_close9``), each a stage with its own stamp and database, each on a
  new extraction of its input, one corner loaded: the scheduled pins trimmed
  twice, the electrical limits at FF, setup at SS and hold at SS, TT and FF
  in each mode. The shift passes open the clock gates that ``scan_en`` holds,
  which OpenSTA otherwise leaves untimed (the cause of signoff-r7's
  ``scan_in[19]`` miss). The electrical pass splits the loads of a net whose
  far loads exceed 90% of the slew limit among BUFx6f buffers, at most 24
  loads each (the cause of signoff-r7's 92-load enable net).

Diagnosis on route-r4's database
--------------------------------

These were measured on route-r4's database (signoff-r7's netlist and
parasitics) before the build folder was lost; their logs went with it.

- The own scan shift check on signoff-r7's netlist passed: ``SCAN PASS``,
  20 chains, 1,999 shift cycles, in 14 minutes (``own_checks/route-r4c``).
- Shift hold at ``scan_in[19]``: the flow's shift view had no path into
  ``u_axi_regs.configuration[5]/SI`` at all. In shift ``scan_en`` holds the
  ``cfg_clk`` gate's SE at 1, and OpenSTA passes no rising edge through an
  ICG whose SE or ENA is held at 1. With SE set to 0 in the session, the
  flat check read -41.4 ps at SS (it had read +26.3 ps without the path),
  the flow's single-corner view -6.1 ps, and sign-off -16.5 ps; the flow
  counts the port's delay from a reference register 10.5 ps later than
  sign-off's. With the 150 ps scan-input margin of the shift passes
  (``eco(scan_in_margin)``) the flow's view reads -139.7 ps, so the closing
  shift pass adds about 140 ps on that path, inside the shift mode's setup
  room (period 5,000 ps, input delay 2,000 ps).
- Slew on ``net9301``: BUFx24 ``place9301`` switches in 17 ps at its
  output, but its 92 loads are strung through an 8 x 14 um region, so the far
  loads see 334 ps at SS and 378 ps at FF. The flow's extraction of that net
  equals sign-off's, so the miss is the route's resistance, which a larger
  driver does not mend.
- Skew schedule: the routed trim read request FIFO 0 at -0.8 ps; after the
  trimmed nets were routed again the chain's wire load fell from 23 to
  14 fF and the pin was 37.1 ps early in the flow's view and 39.4 ps flat.
  The flow's and the flat check's offsets agree within about 3 ps, so the
  remedy is to measure again after each reroute, which the closing trims do.

Repeatability
-------------

Every figure that the stages print up to the routed trim equals route-r4's:
33,238 cells placed, 35,929 after the tree and ``cts: wns 2.5 ps``; at global
route ``grt: wns -17.8 ps`` and 36,930 cells, no slew, capacitance or fanout
violation at SS; 0 violations after detailed routing; and each scheduled pin
at the same error before and after the routed trim (for example request
FIFO 0 at +13.3 ps before and -0.8 ps after, ``cfg_clk_out`` at -22.4 and
-4.3 ps), with one leaf driver sized and 44 nets routed again. At a fixed
thread count the top's flow repeats exactly from an empty build folder.

Stage times (8 threads, beside the partition's sign-off at 4 jobs and a
trial of the closing passes on the partition at 3 to 6 threads): floorplan
to placement 19 minutes, tree 39, global route and its report 20, the
global-route trim report 5, detailed route 23, extraction 1, routed trim 24.

Trial of the closing passes on the partition
--------------------------------------------

``close.tcl`` was first run on the partition's routed database in a scratch
folder (not a flow stage), with the slew limit lowered so that the electrical
pass had work to do:

- At a limit of 90 ps (81 ps with the 10% margin) with BUFx12f split buffers, 263 nets were split and
  the legaliser found no room for one buffer (``DPL-0036``). The split buffer
  is now BUFx6f, and where new cells find no room among the held ones the
  legaliser may move the others (their nets are then routed again).
- At 140 ps (126 ps with the margin), 88 nets were split (394 nets routed again); the router stopped
  at its pin access step on a flop that the pass had not touched
  (``DRT-1231``, ``link[7].u_ingress.memory[0][26]/SI``). The pass now
  removes the wires of that cell's nets and runs the router again, which
  then went through; it ended with 145 shorts and spacing violations on the
  new nets in the dense partition. A pass that leaves any routing violation
  now stops the flow (``FLW-0076``).
- At the partition's own limits: func at SS found nothing to mend (setup
  +7.6 ps, hold +26.4 ps in its view); shift at FF repaired one hold
  endpoint (+3.6 ps against the 5 ps margin) and routed 2 nets again with 0
  violations.

Closing passes at the top
-------------------------

The routed repair's mission pass (from the trimmed database, two corners)
resized 2,024 cells, inserted 5 hold buffers and routed 1,406 nets again,
ending with 0 routing violations (``RSZ-0062 Unable to repair all setup
violations`` in its two-corner view, as in route-r4).

Close 1 (trim, 25 minutes) measured the scheduled pins on the extraction of
the repaired database. Request FIFO 0 was 37.1 ps early, as foreseen from
route-r4; the trim resized the buffers nearest 10 pins and routed 20 nets
again. Error against plan, ps, at SS in the flow's view
(``reports/trim_7_3_eco.tsv``):

.. list-table::
   :header-rows: 1

   * - pin
     - plan
     - before close 1
     - predicted after close 1
     - measured before close 2
     - predicted after close 2
   * - ``u_hit_store0.u_buffer0.u_macro/clk``
     - -80
     - 12.2
     - 2.5
     - 3.0
     - 3.0
   * - ``u_hit_store0.u_buffer1.u_macro/clk``
     - -80
     - 11.0
     - 4.4
     - 4.8
     - 4.8
   * - ``u_hit_store1.u_buffer0.u_macro/clk``
     - -80
     - -2.4
     - -2.4
     - -2.5
     - -2.5
   * - ``u_hit_store1.u_buffer1.u_macro/clk``
     - -80
     - -4.1
     - -4.1
     - -4.0
     - -4.0
   * - ``u_hit_store2.u_buffer0.u_macro/clk``
     - -80
     - 6.9
     - 6.9
     - 6.9
     - 6.9
   * - ``u_hit_store2.u_buffer1.u_macro/clk``
     - -80
     - 5.4
     - 5.4
     - 5.5
     - 5.5
   * - ``u_hit_store3.u_buffer0.u_macro/clk``
     - -80
     - -2.3
     - -2.3
     - -6.0
     - 1.3
   * - ``u_hit_store3.u_buffer1.u_macro/clk``
     - -80
     - 17.7
     - 0.9
     - -5.1
     - -2.2
   * - ``u_request_queue0.u_fifo.u_macro/wclk``
     - 0
     - -37.1
     - 10.0
     - 9.8
     - 9.8
   * - ``u_request_queue1.u_fifo.u_macro/wclk``
     - 0
     - 2.7
     - 2.7
     - 2.7
     - 2.7
   * - ``u_request_queue2.u_fifo.u_macro/wclk``
     - 0
     - 5.4
     - 5.4
     - 5.4
     - 5.4
   * - ``u_request_queue3.u_fifo.u_macro/wclk``
     - 0
     - 9.4
     - 9.4
     - 9.4
     - 9.4
   * - ``u_result_queue0.u_fifo.u_macro/wclk``
     - 20
     - 6.5
     - 6.5
     - 6.6
     - 6.6
   * - ``u_result_queue1.u_fifo.u_macro/wclk``
     - 20
     - -3.5
     - -3.5
     - -3.6
     - -3.6
   * - ``u_result_queue2.u_fifo.u_macro/wclk``
     - 20
     - 14.1
     - 14.1
     - 14.2
     - 14.2
   * - ``u_result_queue3.u_fifo.u_macro/wclk``
     - 20
     - 0.7
     - 0.7
     - 0.9
     - 0.9
   * - ``u_layer0/core_clk``
     - -120
     - 6.8
     - 0.8
     - -2.9
     - -2.9
   * - ``u_layer1/core_clk``
     - -120
     - 2.7
     - 2.7
     - 2.7
     - 2.7
   * - ``u_layer2/core_clk``
     - -120
     - 9.7
     - 0.8
     - 1.8
     - 1.8
   * - ``u_layer3/core_clk``
     - -120
     - 9.9
     - 0.1
     - 1.6
     - 1.6
   * - ``u_clock_reset.u_cfg_gate.u_icg/CLK``
     - -125
     - 14.5
     - 2.3
     - 1.7
     - 1.7
   * - ``cfg_clk_out``
     - 0
     - -0.8
     - -0.8
     - -1.5
     - -1.5

Close 2 (trim, about 25 minutes) measured the pins again on the routing of
close 1: every pin was within 14.2 ps of plan (result FIFO 2 the worst, at
+14.2 ps, which the trim could not bring nearer), and every pin landed
within 6.0 ps of close 1's prediction (hit store 3's second buffer the
furthest, request FIFO 0 at 9.8 ps against 10.0 predicted), where the
routed trim's prediction was missed by up to 36.3 ps once its nets and the
routed repair's had been routed (request FIFO 0, -0.8 predicted and -37.1
measured before close 1). Close 2 resized the offset
buffers of hit store 3 and routed 6 nets again.

Close 3 (electrical at FF) read setup +70.8 ps and hold -1.8 ps in its
single-corner FF view. Its first run split three nets: ``net9301`` (92
loads, 4 buffers) and two nets of tie cells, the regfile macros' tied
write-mask and write-data pins (368 loads on a TIEHIx1 among 16 buffers, 58
on a TIELOx1 among 3). A tied net never switches, and sign-off had not
judged it, so that run was stopped during its routing, the pass now leaves
nets of tie cells alone, and it ran again: ``net9301``, 92 loads split among
4 buffers, 5 nets routed again, 0 routing violations. (The trim passes' stamps stopped hashing
``close.tcl`` in the same change; their databases were kept, since they do
not run it.)

Close 4 (func at SS) read setup +6.3 ps and hold +8.0 ps in its
single-corner SS view, so it repaired no setup, inserted 1 hold buffer
against the 10 ps margin and routed 2 nets again.

Close 5 (func at TT) found nothing to mend (setup +113.4 ps, hold +11.4 ps)
and wrote its input again in 4 minutes. Close 6 (func at FF) read hold
+2.8 ps, inserted 5 hold buffers against the 10 ps margin (51 endpoints under
it) and routed 94 nets again (19 minutes). The shift passes opened the
``cfg_clk`` gate that ``scan_en`` holds (``FLW-0070``) and repaired hold with
the chain heads' 150 ps margin: at SS -98.6 ps in that view, 12 hold buffers,
23 nets (15 minutes); at TT -39.7 ps, 16 buffers, 32 nets (16 minutes); at FF
-33.8 ps, 3 buffers, 126 nets (14 minutes). Every pass ended with 0 routing
violations. The final stage and the stream then took 7 minutes.

Sign-off of that database (signoff-r9, 49 minutes at 8 jobs) passed every
hold path in both modes, the shift path at ``scan_in[19]`` among them, and
the slew on ``net9301``; it failed setup in mission mode at SS by 3.7 ps on
two endpoints, from ``scan_in[18]`` and ``scan_in[16]`` into the scan
inputs of mission-mode registers, each through 9 of the shift passes' hold
buffers (record ``signoff-r9.rst``). The mission passes had come before the
shift passes, so nothing had timed those paths in mission mode after them.

Close 10 (func at SS, run by hand with the flow's recipe, since the setting
that adds it to ``close(passes)`` changed every closing stamp) read -16.1 ps
in its view, sized or swapped the threshold voltage of 17 cells on the two
paths and routed 17 nets again (21 minutes at 6 threads). The flow's view of
a port path is 12.4 ps worse than sign-off's: the constraints pick the
reference register for the port budgets when they are read, before the
parasitics, and that register is 12.4 ps later on the extraction than the
one that sign-off picks.

The own checks on close 9's database (``build/own_checks/route-r5``, run on
the flow's final netlist and extraction, which equal sign-off's export
byte for byte, in 14 minutes at 4 jobs) passed 11 of 13: flat timing in
mission mode at FF and in shift mode at SS and FF, skew at FF, the scan
shift through all 20 chains at the top and the 4 of the partition, the
poisoned-input shift at both levels, the four-state reset check and the cell
mix at both levels. Two failed:

- Flat timing, mission mode, SS: -1.7 ps from ``scan_in[7]`` into the head
  of the partition's core_clk chain (``u_layer1/link[3].u_ingress.core_hold``),
  a path that the flow's view read at +7.6 ps. A partition's timing view
  gives its scan inputs scalar setup constraints, blind to the slew of the
  top's driver (the last of the top's hold buffers drives the partition pin
  in 61.7 ps, and the partition's first hold buffer then takes 56.0 ps), and
  the flat paths from the four partition heads read 7.0 to 9.3 ps worse than
  the flow's view.
- Skew schedule, flat, SS: result FIFO 2's read clock 39.4 ps from the
  register mean against 20 planned, 19.4 ps off against 15; the other 17
  scheduled pins within it, and skew at FF within it. The pin is late, and
  the trim can only size the buffers between it and its tap, which is too
  late by itself: close 2 left it at +14.2 ps in the flow's view.

Close 11 (func at SS, by hand) adds 15 ps to the input budget of the four
partition heads in the flow's view (``eco(scan_in_setup_margin)``), counted
from the reference register that the constraints chose, so that their worst
slack moved from +7.6 to -7.4 ps exactly by the margin (``FLW-0078``); it
repaired the two endpoints under the 5 ps setup margin with 10 cells sized or
swapped and routed 10 nets again.

The final stage and the stream from close 11 (by hand, with the flow's
recipes; 10 minutes) left 37,138 cells, 3,284 hold buffers (287.0 um2,
5.63% of 5,096.7 um2), SLVT 10.9%. The final stage's own two-corner report
reads setup -15.5 ps and hold -138.0 ps; that session loads both corners,
which mixes the generated clocks' latencies and moves the port references,
so it is not the judgement (sign-off and the single-corner passes are).

Sign-off of this database is signoff-r11 (record ``signoff-r11.rst``).

Own checks on it (``build/own_checks/route-r5b``, on the flow's final
netlist and extraction, 15 minutes at 4 jobs): 11 of 13 pass.

- Flat timing: mission mode setup +8.2 ps and hold +26.3 ps at SS, hold
  +4.3 ps at FF (``scan_in[7]`` now passes); shift mode hold +9.4 ps at FF,
  and -7.5 ps at SS from ``scan_in[18]`` into ``run_data[2]/SI``. Close 10
  met its -16.1 ps by sizing 5 cells and moving 12 to SLVT, every one of the
  path's 9 hold buffers among them (about 14 ps each at SS where they had
  been about 28), which took the path well past the setup that it needed and
  below the hold that flat timing asks of it. Flat, the shift mode counts
  the scan ports from a register of the whole chip's mean, a partition's
  link register at 119.8 ps at SS, where the top's constraints count them
  from the top's register mean; the shift passes' 150 ps margin at the chain
  heads stands for that difference, and no shift pass followed close 10.
- Skew schedule at SS: result FIFO 2 19.4 ps off plan, as on close 9.
- Pass: skew across the hierarchy 72.0 ps at SS and 64.3 ps at FF (limit
  100), insertion 396.9 ps for ``core_clk`` and 353.1 ps for ``cfg_clk`` at
  SS (limits 595 and 714), the top's scan shift through all 20 chains (SCAN
  PASS, 1,999 shift cycles), the partition's 4 chains, both poisoned-input
  runs, the four-state reset check, and the cell mix at both levels (hold
  buffers 5.63% at the top and 5.66% in the partition, SLVT 10.9% and
  10.2%).

The self-tests of the own checks (``make own-checks-selftest``) refused each
of their 7 bad inputs, the new comparison of sign-off's export with the
flow's files among them.

route-r5c: two threshold-voltage swaps
--------------------------------------

Sign-off's view of the ``scan_in[18]`` path after close 11, read in a session
of the project's own that loads the parasitics before the constraints as
sign-off does: mission setup at SS +158.6 ps, shift hold +174.2 ps at SS and
+105.6 ps at FF. Flat timing read the same path's shift hold at SS as
-7.5 ps, since it counts the scan port from a partition's link register
181.7 ps earlier than the top's reference. So the path had about 150 ps to
give at SS. ``flow/scripts/vt_swap.tcl`` (a stage that swaps listed
instances to masters of the same size and pins, with no routing) moved two
of its hold buffers back from SLVT to RVT (``flow/eco/bonaire_hsm_route-r5c.tsv``,
``7_4_close12``), and the final stage and the stream ran again (8 minutes).

Own checks (``build/own_checks/route-r5c``): flat timing passes in both
modes at both corners: mission mode setup +8.2 ps and hold +26.3 ps at SS,
hold +4.3 ps at FF; shift mode hold +8.6 ps at SS and +9.4 ps at FF.
