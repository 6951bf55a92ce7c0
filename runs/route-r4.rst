route-r4: the top rebuilt for the request capture stage, with its clocks trimmed after routing
===============================================================================================

The top was rebuilt from synthesis (commits 47b3376 to 00028b6, flow at 8
threads) on the unchanged partition views of signoff-r3, for the RTL change
that captures the request port in flops (commit fc6a8e4) and for the misses
of signoff-r5 and route-r3 by class.

Request port
------------

The request FIFOs' write ports now take the capture flops one cycle after the
port. A first tree with the FIFO clock 40 ps early (to meet the macro's input
hold from the flops' clock-to-output) was stopped at the tree, because the
read enable, which comes through the classifier after the head register,
missed setup there::

    0*  ... -101.566 ... u_request_queue2.u_fifo.u_macro/ren_in   (before repair)
    final ... -24.494 ...                                          (after repair)
    [WARNING RSZ-0062] Unable to repair all setup violations.

With the clock at the register mean the same repair ended at +10.0 ps against
its 10 ps margin (``cts: wns 2.5 ps``), and the write data get their hold from
buffers on a path with most of a cycle of setup room.

Long hauls and leaves
---------------------

- ``repair_design -max_wire_length 100`` at placement put repeaters on the
  configuration nets to the far partitions. The single-corner SS view at
  global route reports no slew, capacitance or fanout violation
  (``clock trim: 0 slew, capacitance or fanout violations at SS``), where
  route-r3 had two nets at 0.334 and 0.325 ns after routing.
- The leaves are clustered within 25 um (40 before). In route-r3 a BUFx8 leaf
  with 24 register pins stayed under 40 ps at TT inside 50 um of half
  perimeter and reached 83.8 ps at 69 um.

Scheduled clock pins
--------------------

Each scheduled pin is measured at SS in a session of its own, against the
mean of the top's ``core_clk`` registers: on the global route from the
guides' parasitics (report only), and on the routed database from its
extraction, where each pin more than 5 ps off is trimmed. The global-route
figures ran 5 to 15 ps earlier than the routed ones at most pins. The routed
trim resized the offset buffer and up to two repeaters of each of the 19
pins more than 5 ps off (44 cells tried, each kept at its best size), sized
one leaf driver whose registers saw 62.9 ps at SS, and put one HB1xp67 ahead of
the ``cfg_clk_out`` port buffer; its 44 nets were routed again (0 violations
after the last of the router's iterations). Error against plan, ps, at SS in
the flow's view (``reports/trim_7_1_grt.tsv``, ``trim_7_2_route.tsv``):

.. list-table::
   :header-rows: 1

   * - pin
     - plan
     - global route
     - routed, before trim
     - after trim
   * - ``u_hit_store0.u_buffer0.u_macro/clk``
     - -80
     - -45.3
     - -34.4
     - 1.6
   * - ``u_hit_store0.u_buffer1.u_macro/clk``
     - -80
     - -37.4
     - -24.5
     - 2.7
   * - ``u_hit_store1.u_buffer0.u_macro/clk``
     - -80
     - -12.6
     - -2.9
     - -2.9
   * - ``u_hit_store1.u_buffer1.u_macro/clk``
     - -80
     - -18.6
     - -3.8
     - -3.8
   * - ``u_hit_store2.u_buffer0.u_macro/clk``
     - -80
     - -12.1
     - 8.3
     - 8.3
   * - ``u_hit_store2.u_buffer1.u_macro/clk``
     - -80
     - -21.7
     - -11.3
     - 5.7
   * - ``u_hit_store3.u_buffer0.u_macro/clk``
     - -80
     - -29.3
     - -5.7
     - -2.3
   * - ``u_hit_store3.u_buffer1.u_macro/clk``
     - -80
     - -29.6
     - -10.2
     - 6.6
   * - ``u_request_queue0.u_fifo.u_macro/wclk``
     - 0
     - 2.4
     - 13.3
     - -0.8
   * - ``u_request_queue1.u_fifo.u_macro/wclk``
     - 0
     - -10.7
     - -6.3
     - 2.1
   * - ``u_request_queue2.u_fifo.u_macro/wclk``
     - 0
     - -14.9
     - -26.7
     - 5.6
   * - ``u_request_queue3.u_fifo.u_macro/wclk``
     - 0
     - -4.3
     - -21.0
     - 11.4
   * - ``u_result_queue0.u_fifo.u_macro/wclk``
     - 20
     - 7.1
     - 6.8
     - 6.8
   * - ``u_result_queue1.u_fifo.u_macro/wclk``
     - 20
     - 21.4
     - 22.5
     - 4.2
   * - ``u_result_queue2.u_fifo.u_macro/wclk``
     - 20
     - -9.2
     - -17.7
     - 12.6
   * - ``u_result_queue3.u_fifo.u_macro/wclk``
     - 20
     - 3.1
     - -7.8
     - 0.3
   * - ``u_layer0/core_clk``
     - -120
     - -21.0
     - -4.1
     - -4.1
   * - ``u_layer1/core_clk``
     - -120
     - -21.1
     - -14.9
     - -2.4
   * - ``u_layer2/core_clk``
     - -120
     - -25.4
     - -19.6
     - 4.1
   * - ``u_layer3/core_clk``
     - -120
     - -27.9
     - -19.2
     - -0.8
   * - ``u_clock_reset.u_cfg_gate.u_icg/CLK``
     - -125
     - -29.8
     - -21.4
     - 0.7
   * - ``cfg_clk_out``
     - 0
     - -37.8
     - -22.4
     - -4.3

The grid, the floorplan, the partition views and the placement settings
other than the repeaters are those of route-r3.

Routing and repair
------------------

Global route ended with no overflow (9.9% of the derated resources used, M2
at 18.2%). Detailed routing ended with 0 violations in 22 minutes. In the
flow's two-corner view setup went from +2.5 ps after the tree to -17.8 ps at
global route and -65.0 ps before the routed repair, which ended at -17.5 ps
(``RSZ-0062 Unable to repair all setup violations``). The hold pass at FF
alone found the AXI4-Lite inputs and 50 other endpoints within its 10 ps
margin (worst -1.8 ps) and added 6 buffers; the shift passes fixed -76.4 ps
at SS and -70.3 ps at FF on the scan ports. After the hold and shift passes
the flow's final view reads -33.3 ps of setup at SS::

    [INFO FLW-0030] final SS: setup -33.257618 ps, hold -150.528458 ps
    [INFO FLW-0031] final: 3239 hold buffers, 283.52 um2, 5.57% of 5092.3 um2 of standard cells

The worst path runs from ``run_ready[0]`` through four hold buffers and a
BUFx24 that fans out to the 46 skid-register bits of result queue 0. In the
two-corner session its input delay counts from a reference register at
389.4 ps, behind a BUFx8 leaf with 101.5 ps of delay, while the register
mean at SS is 328.7 ps, so the flow reads the port paths about 60 ps
pessimistic at SS. The same mismatch put 905 hold buffers on the 132
request-port bits during the tree and global-route repairs (6.9 a bit), which
cost the capture flops their setup (-65.0 ps before the routed repair), even
though the capture flops sit about 20 ps before the register mean and need
little hold. The hold figure of -150.5 ps is the two-corner view of the
``cfg_clk`` paths, which the flow leaves to single-corner sessions.

Sign-off reads each corner alone (run signoff-r6). The cause to fix next is
the flow's: port budgets must be repaired in single-corner sessions, as the
hold pass at FF already is, or with a reference pin chosen per corner.

Stage times at 8 threads: synthesis to placement 16 minutes, tree 37 (from
04:35 after the stopped first tree), global route 15 and its report 7,
detailed route 22, routed trim 41 (20 of it the router), mission repair 19,
hold pass 15, shift passes 29, final and GDS 9.

Cells and area: 28,380 at synthesis, 33,238 placed, 35,929 after the tree,
36,930 at global route and 37,089 routed (LVT 30.9%, RVT 58.3%, SLVT 10.8%).

Not tried: a non-default rule or layer range for the clock trunks and
offset chains. The tree is still built with ``-apply_ndr none``, as since the
flow's first tree, so the routed offsets are corrected by the trim instead,
and the rule is left for a run that can weigh it at global route. One hand step: after a fix to
the report stage of ``clock_trim.tcl`` (its table was written before its
rows existed), the global-route stamp was refreshed by hand and the report
was run again by the same command; the global-route database itself was not
changed by it.

Own checks
----------

``make -f scripts/checks.mk own-checks OWN_OUT=build/own_checks/route-r4``
on sign-off's netlists and parasitics (signoff-r6 of both levels)::

    PASS flat_timing_func_SS, flat_timing_func_FF, flat_timing_shift_SS,
         flat_timing_shift_FF
    FAIL clock_skew_SS: scheduled pins off plan (18) 39.4 ps FAIL (limit 15)
    PASS clock_skew_FF: scheduled pins off plan (18) 40.0 ps info (judged at SS)
    PASS scan_shift_hsm_layer, scan_poison_hsm_layer, reset_xcheck,
         cell_mix_hsm_layer, cell_mix_bonaire_hsm
    FAIL scan_shift_bonaire_hsm, scan_poison_bonaire_hsm:
         final.v:114991: error: 'clock_trim_1' has already been declared

.. list-table::
   :header-rows: 1

   * - figure
     - route-r3
     - route-r4
   * - flat setup, func SS
     - +8.2 ps
     - +5.5 ps
   * - flat hold, func SS / FF
     - -22.3 / -25.0 ps
     - +26.3 / +4.3 ps
   * - flat shift hold, SS / FF
     - met
     - +26.3 / +9.4 ps
   * - ``core_clk`` skew, SS / FF
     - 86.1 / 74.2 ps
     - 72.0 / 63.3 ps
   * - scheduled pins off plan, SS / FF
     - 45.7 / 33.2 ps
     - 39.4 / 40.0 ps
   * - ``core_clk`` insertion, SS
     - 420.4 ps
     - 397.6 ps
   * - hold buffers, SLVT share
     - 5.87%, 16.64%
     - 5.57% (283.5 um2 of 5,092.3), 10.83%

Flat, 15 of the 18 scheduled pins are within 10.8 ps at SS. Request FIFO 0
stands 39.4 ps early, where the trim's own view read -0.8 ps after its
resize; ``cfg_clk_out`` (+16.3 ps) and result FIFO 2 (+15.3 ps) are just
over. The trim measured each pin on the parasitics from before its own
reroute, and the later repairs moved cells beside the chains, so a second
measurement after the last routing is the next step. The partitions'
registers now land 6.6 ps before the top's registers at SS (349.2 against
355.8 ps) and 6.6 ps at FF, against 26.9 and 15.5 ps in route-r3.

The delay cell's net clash is fixed in ``clock_trim.tcl`` for the next
build; this database keeps it.
