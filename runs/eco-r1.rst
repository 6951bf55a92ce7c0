eco-r1 to eco-r5: the counter-clear ECO on release 1.2's routed top
====================================================================

Release 1.3's ECO stage (``flow/eco1.mk``) on release 1.2's final top. eco-r1
ran the steps one by one in the development build, eco-r2 to eco-r5 ran
``make final-bonaire_hsm_eco1`` (8 threads, 12 for eco-r5) in a copy of
release-r6's build folder (release 1.2, 7f356bb), so the start database is
release-r6's. eco-r3 is the flow of commit 8828fd4, eco-r5 that of 08b4849.
Their sign-off (``signoff run signoff/bonaire_hsm_eco1.toml``, 10 and 14
jobs) and the own checks (``own-checks-eco1``) ran on the same folder. This is a development build: the
release run of release 1.3 from a clean checkout has not been made.

Register comparison
-------------------

``flow/scripts/eco1_compare.py`` compares release 1.2's final netlist with the
synthesis of the patched RTL on 32,768 random patterns in 16 segments::

    eco compare: 20 registers without a name matched by their next state
    registers compared 5404, equal 5145, changed 259, added 5, removed 0
    other points changed 0
    registers gated 259 (19 gating nets), registers with a copied cone 0
    cells copied 320, registers added 5, cut points 314 (1 inverted)

The 259 changed registers are the 256 counter bits, ``axi_bresp[1]`` and
``axi_rdata[1:0]`` (the new ``ID``). A first draw with even chances of a 1
missed ``axi_bresp[1]``, whose change needs a full strobe and a counter
address at once, and classed it equal. The segments with other chances of a
1 find it. Every changed register keeps its frozen cone, with its new next
state formed by one AND2 whose second input is one of 19 gating nets (one per
counter and one each for the response and the two read-data bits), copied
from the new synthesis with their cones: 320 cells, the 5 new registers and
1 inverter.

Failures and their fixes
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - what failed
     - cause
     - fix
   * - eco-r1
     - Detailed routing left 327 of the 641 changed nets without wires.
     - The incremental global route takes as changed only the nets created in
       its own session. Nets made by the earlier steps had no guides.
     - The route step makes each unrouted net again under its name.
   * - eco-r1
     - ``repair_timing -setup`` stopped with a segmentation fault, with every
       frozen cell and net held don't-touch, with the full move list and with
       sizing alone.
     - Not traced. It is OpenROAD's resizer, not the project's.
     - The new cells are sized by the repair script itself: faster masters of
       the same function are tried on each new cell of a failing path, and
       the best is kept.
   * - eco-r1
     - Before the route, placement estimates gave -28.7 ps of setup at SS and
       -15.6 ps of hold at FF on frozen paths that the extraction gives
       +20 ps or more.
     - Estimates on every net, the frozen ones included.
     - Setup is repaired only on the extraction (second round).
   * - eco-r2
     - The timer stopped on an assertion in the second round's sizing.
     - Paths read before a resize were used after it.
     - Each round reads its paths in full before it changes a cell.
   * - eco-r2
     - After sizing 23 new cells, ``tag_errors[59]`` missed setup at SS by
       2.3 ps (release-r6: +20.0 ps without the gate).
     - The clear gate adds 19.3 ps at the end of a path that had 20 ps.
     - The comparison lists, for each gated register, the inputs of its
       frozen driver where gating the input gates the output. The gate of a
       register that still misses moves to the one with the most slack
       (``_41595_/A``, 370.5 ps).
   * - eco-r4
     - With gates also moved for registers under 10 ps and OR gates at
       inputs that force the output low, setup at SS rose to +10.9 ps, but
       sign-off's ``equiv`` failed (1,646 registers' next states differed
       from the synthesis, from ``events[47]`` on).
     - ``events[47]``'s gate went to input A1 of its AOI21 as an OR, which
       matched on all 32,768 patterns but is wrong where the AOI21's A2 and
       B are both 0 while the counter is cleared. The patterns never met
       that case.
     - An alternative is listed only where it holds for every value of the
       frozen gate's inputs and the gating net, checked exhaustively on the
       gate's Liberty function. ``events[47]`` keeps input B alone.

eco-r3 and eco-r5
-----------------

eco-r3's own lines::

    eco netlist: 326 cells added (325 copied, 1 inverters), 0 removed, 259 registers take a new next state, 637 nets changed
    eco place: 433781 fillers removed, 326 new cells placed, 0.51 um from their places on average, at most 1.92 um (eco1_34038)
    eco scan: 5 registers join the chain to scan_out[19] (173 registers before) before u_axi_regs.held_strobe\[2\]$_DFFE_PP_, behind eco1_scan_buffer
    eco route: 641 nets routed again
    eco repair: 23 new cells given faster masters
    eco repair: the clear gate of tag_errors\[59\]$_SDFF_PP0_ moves to _41595_/A (370.5 ps there, -2.3 ps at the register)
    eco route: 56 nets routed again
    final func SS: setup 0.287 ps, hold 24.569 ps, tns 0.000 ps
    final func FF: setup 133.908 ps, hold 9.911 ps, tns 0.000 ps
    final shift FF: setup 869.625 ps, hold 9.060 ps, tns 0.000 ps

eco-r5 differs only in the second round, where the clear gates of three
registers under 10 ps moved to an input of their frozen drivers::

    eco repair: the clear gate of events\[46\]$_SDFFE_PP0P_ moves to _41221_/A (411.0 ps there, 6.7 ps at the register)
    eco repair: the clear gate of tag_errors\[59\]$_SDFF_PP0_ moves to _41595_/A (370.5 ps there, -2.3 ps at the register)
    eco repair: the clear gate of tag_errors\[63\]$_SDFF_PP0_ moves to _48680_/A (417.3 ps there, 4.3 ps at the register)
    eco route: 57 nets routed again
    final func SS: setup 0.656 ps, hold 24.569 ps, tns 0.000 ps

``events[47]`` stays the worst endpoint: its one proven place (input B of its
AOI21, as an OR with the inverted clear) had less than 25 ps more slack than
the register. Both runs signed off: SIGNOFF PASS, 30 passed, with ``frozen``
9 of 9 and ``goals`` 7 of 7. eco-r5's figures were recorded
(``--record``).

The first repair round (estimates) changed nothing: no new net needed a buffer
for slew, capacitance or length, and the hold misses that it saw were on
frozen paths. The clock taps went to two ``cfg_clk`` leaves 1.4 to 3.2 um from
the new registers. The new cells stand near the AXI4-Lite registers at north
center, where the placer of release 1.2 had put the counters, so no clear
travels far (``runs/bonaire_hsm_eco1_cells.png``). The stage took 20 minutes
from the comparison to the final report.

.. image:: bonaire_hsm_eco1_cells.png

Against release-r6
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-r6
     - eco-r5 (eco-r3 where it differs)
   * - cells added / removed / resized / moved (sign-off ``frozen``, goals)
     - (start)
     - 327 / 0 / 0 / 0 (goals at most 367 / 0 / 0 / 0)
   * - nets routed again (sign-off ``frozen``, goal)
     - (start)
     - 695 (goal at most 750); 368 nets' wires differ in the DEF, 3 of
       them ``cfg_clk`` leaves and none a ``core_clk`` net
   * - placed standard-cell area
     - 5,000.4 um2
     - 5,030.9 um2
   * - setup, func SS / TT / FF (final report)
     - +15.221 / +97.189 / +134.303 ps
     - +0.656 (+0.287) / +96.792 / +133.908 ps
   * - hold, func SS / TT / FF (final report)
     - +24.569 / +17.543 / +10.013 ps
     - +24.569 / +17.547 / +9.911 ps
   * - setup, shift SS (final report)
     - +849.255 ps
     - +849.263 ps
   * - hold, shift FF (final report)
     - +10.013 ps
     - +9.059 (+9.060) ps
   * - sign-off worst setup / hold
     - +15.221 / +10.013 ps
     - +0.656 (+0.287) / +8.983 ps
   * - power (estimate)
     - 135.85 mW
     - 135.86 mW
   * - IR drop VDD / VSS (estimate)
     - 1.17% / 1.23%
     - 1.17% / 1.23%
   * - sign-off verdict
     - SIGNOFF PASS (release bars)
     - SIGNOFF PASS, 30 passed, both runs (development, no release bars)
   * - ``core_clk`` skew SS / FF, unscheduled registers
     - 66.8 / 59.6 ps
     - 67.0 / 59.7 ps
   * - scheduled registers off plan SS / FF (47)
     - 6.8 / 0.0 ps
     - 6.8 / 0.4 ps
   * - scheduled pins off plan SS / FF (18)
     - 25.5 / 7.5 ps (pending)
     - 25.5 / 7.5 ps (pending)
   * - ``core_clk`` / ``cfg_clk`` insertion at SS, flat
     - 436.1 / 385.5 ps
     - 444.7 / 392.9 ps
   * - hold-buffer area
     - 208.0 um2, 4.16%
     - 208.0 um2, 4.13%
   * - SLVT share
     - 11.07%
     - 11.07%
   * - DRC
     - PASS
     - PASS
   * - scan chain 19
     - 173 flops
     - 178 flops, SCAN PASS on all 20 chains

Worth noting
------------

- The setup margin at SS is 0.656 ps, at a result queue's event counter
  (``events[47]``).
- The ECO's wires run beside the ``core_clk`` root nets near the north
  center. Their extracted capacitance rose by 22% to 60%
  (``clknet_0_core_clk`` 44%), although no ``core_clk`` wire changed, and
  the ``core_clk`` insertion rose from 436.1 to 444.7 ps at SS and its
  register mean by 6.6 ps. The ``cfg_clk`` insertion rose by 7.4 ps with the
  five new sinks, and the ``core_clk`` skew counted with the scheduled
  registers, reported for information, from 98.0 to 100.2 ps at SS. Keeping
  new wires off the clock roots (spacing or a blockage) was not tried.
- The copy of release-r6's build folder had had both layouts written again
  (their date records only) before eco-r3, and the first sign-off of eco-r3
  failed ``levels`` on the partition's layout for that reason, and
  ``record`` for want of a row. The second ran on release-r6's own partition
  layout with ``--record``.
