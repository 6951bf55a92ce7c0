route-r7: the top's repair sessions on sign-off's view, and its clock chains moved where sizing cannot reach
===========================================================================================================

The partition and the top to its clock tree were built from an empty build
folder at commit 16daa9e's inputs with the flow scripts of commit e67bb3a
(the partition's routed repair and final stage refactored, with the same
database; the top's placement equal to release-r2's: 33,238 cells placed and
35,929 after the tree). The top's flow from its global route on was then run
by ``make final-bonaire_hsm`` at 15 threads with the new repair sessions:

- The routed repair's mission pass runs one corner a session, SS and then FF,
  each with the extraction of its input read before the constraints, as the
  closing passes and sign-off read it.
- The clock trims read the routed database the same way, and aim every
  scheduled pin at zero error against the flat register mean: the top's
  unscheduled ``core_clk`` and ``cfg_clk`` registers and each partition's 983
  ``core_clk`` registers at the partition pin's arrival plus their mean
  insertion below it (121.4 ps at SS and 72.7 ps at FF, written beside the
  partition's views by ``flow/scripts/partition_clock.tcl``). A partition pin
  is aimed so that its registers land at the mean.
- Where sizing the three buffers nearest a pin cannot bring it within 5 ps,
  the routed trim moves the chain's tap end to the tree net within 30 um whose
  arrival brings the pin nearest its target, and routes both nets again.
- The trims, the routed repair and the closing passes share one
  legalise-and-reroute step (``flow/scripts/reroute.tcl``), with the retry on
  ``DRT-1231`` and the stop on routing violations.

The global route's trim first chose taps on its own view (report only
before). That run was stopped: moving two hit-store chains onto the tree's
delay net delayed every later pin, sizing on that view re-estimated the
chain nets (``u_layer0/core_clk`` read 13.1 ps early at its present sizes
and 55 to 85 ps early at every size of its buffers), and on the same taps
the routed pins landed from 23.2 ps earlier to 20.1 ps later than the global
route read them (for example request FIFO 3 at +5.3 ps there and -17.9 ps
routed, hit store 3's first buffer at -19.7 and +0.4). The global route's
trim is a report again, and taps are chosen on the routed extraction. Its
first database (the groute stage's output, before any move) was kept, and
the stage stamp was written again by hand twice after edits that changed
only ``clock_trim.tcl``.

Routed trim
-----------

Error against plan at SS, ps, flat mean 333.2 ps over 9,161 registers
(``reports/trim_7_2_route.tsv``, ``trim_7_3_eco.tsv``, ``trim_7_4_close1.tsv``):

.. list-table::
   :header-rows: 1

   * - pin
     - routed
     - after routed trim
     - close 1 before / after
     - close 2
   * - hit store 0, buffers 0 and 1
     - -28.8, -18.3
     - +7.1, -1.6
     - +5.8, -3.4 (unchanged)
     - +6.2, -3.1
   * - hit store 1
     - +3.2, +2.3
     - +3.2, +2.3
     - +0.2, -0.8
     - +0.5, -1.5
   * - hit store 2
     - +14.4, -5.1
     - +14.4, -2.7
     - +11.4, -5.9 / +1.3
     - +11.7, +1.8
   * - hit store 3
     - +0.4, -4.1
     - +0.4, -4.1
     - -0.8, -5.8 / -2.0
     - -0.5, -1.8
   * - request FIFOs 0 to 3
     - +17.9, -1.7, -22.2, -17.9
     - +0.4, -1.7, +10.1, +14.4
     - -2.6, -4.7, +6.4, +8.7
     - -2.3, -4.4, +6.7, +9.1
   * - result FIFOs 0 to 3
     - +12.9, +23.8, -11.6, -1.7
     - -1.1, +5.5, -3.0, -1.7
     - -7.0 / -1.1, -4.7, -6.8 / +0.2, -5.8 / +1.6
     - -0.9, -4.4, +0.6, +1.9
   * - partition pins 0 to 3
     - +3.2, -7.3, -12.0, -12.1
     - +3.2, -0.1, 0.0, -2.4
     - +1.2, -3.2, -4.6, -4.4
     - +1.6, -2.8, -4.3, -4.0
   * - ``cfg_clk`` gate
     - -14.3
     - -0.2
     - -1.9
     - -1.6
   * - ``cfg_clk_out``
     - -23.3
     - +4.2, moved
     - -10.1 / -1.6
     - -1.1

``cfg_clk_out`` was 23.3 ps early with its port buffer at its fastest size.
Earlier builds brought it to plan at SS with delay cells ahead of that
buffer (one ``HB1xp67`` in route-r4). The routed trim moved the port buffer from ``net1351`` one level down the
``cfg_clk`` tree (``clknet_0_net1351``) and sized it to BUFx8, 4.2 ps off,
with no delay cell. Hit store 2's first buffer (+14.4 ps) and request FIFO 3
(+14.4 ps) found no sizes and no tree net within 30 um that did better.

Repair sessions and closing passes
----------------------------------

The routed repair's mission pass at SS read setup -32.4 ps and hold +8.5 ps
on the trimmed database, resized 1,015 cells, added 1 hold buffer and routed
800 nets again; the pass at FF read hold +3.0 ps and setup +134.2 ps, found
nothing under its zero margin and routed nothing. The closing passes, each
on a new extraction (worst slack before each, and whether it changed the
database):

.. list-table::
   :header-rows: 1

   * - close
     - pass
     - before
     - work
   * - 1
     - trim
     - pins from -10.1 to +11.4 ps off plan
     - buffers resized, 13 nets routed again
   * - 2
     - trim
     - pins from -4.4 to +11.7 ps off plan
     - none
   * - 3
     - electrical, FF
     - no net over the slew limit less 10%
     - none
   * - 4
     - mission, SS
     - setup -15.5 ps, hold +4.6 ps
     - setup and hold repair, 133 nets
   * - 5
     - mission, TT
     - setup +91.2 ps, hold +12.7 ps
     - none
   * - 6
     - mission, FF
     - hold -0.3 ps
     - hold repair, 70 nets
   * - 7
     - shift, SS, chain heads 210 ps
     - hold -162.5 ps
     - hold repair, 39 nets
   * - 8
     - shift, TT, chain heads 45 ps
     - hold -1.9 ps
     - hold repair, 8 nets
   * - 9
     - shift, FF, chain heads 40 ps
     - hold -1.9 ps
     - hold repair, 16 nets
   * - 10
     - shift, SS, on the routing of close 7
     - hold -3.1 ps
     - hold repair, 6 nets
   * - 11
     - mission, SS
     - setup +1.6 ps, hold +26.0 ps
     - none

Closes 2, 3, 5 and 11 changed nothing. In release-r2 close 3 split the 92
loads of ``net9301`` among four buffers; here no net was over the limit less
10% at FF when it ran. The top's flow from
the global route to the final report took 61 minutes at 15 threads.

The final stage's report, one mode and one corner a session with the
extraction read before the constraints (``reports/final_summary.txt``):

::

    func SS: setup 1.599 ps, hold 26.013 ps, tns 0.000 ps
    func TT: setup 91.089 ps, hold 16.358 ps, tns 0.000 ps
    func FF: setup 134.912 ps, hold 7.419 ps, tns 0.000 ps
    shift SS: setup 849.494 ps, hold 26.013 ps, tns 0.000 ps
    shift TT: setup 862.225 ps, hold 16.358 ps, tns 0.000 ps
    shift FF: setup 869.695 ps, hold 7.419 ps, tns 0.000 ps

Own checks on the flow's files
------------------------------

Flat timing passes in both modes at SS and FF (func setup +8.1 ps and hold
+26.0 ps at SS, hold +7.4 ps at FF), and hold buffers are 5.10% of the
standard-cell area with 10.08% SLVT. ``core_clk`` skew is 73.5 ps at SS and
79.8 ps at FF. The skew schedule misses at both corners:

.. list-table::
   :header-rows: 1

   * - pin
     - SS plan / measured / error
     - FF plan / measured / error
   * - request FIFO 3
     - 0 / +15.7 / **+15.7**
     - 0 / -1.3 / -1.3
   * - request FIFO 2
     - 0 / +12.4 / +12.4
     - 0 / -4.3 / -4.3
   * - ``cfg_clk`` gate
     - -125 / -131.5 / -6.5
     - -75 / -93.1 / **-18.1**
   * - ``cfg_clk_out``
     - 0 / +6.3 / +6.3
     - 0 / -17.7 / **-17.7**
   * - result FIFO 2
     - +20 / +25.4 / +5.4
     - +12 / +3.7 / -8.3

Every other pin is within 11.3 ps at both corners. Result FIFO 2, the
release-r2 miss (+19.5 ps at SS), is at +5.4 ps at SS and -8.3 ps at FF.

Request FIFO 3 read +9.1 ps in the last trim's view and +15.7 ps flat. Two
causes add up: the trim's sizes move this chain in steps of about 30 ps (it
went from -17.9 to +14.4 ps in the routed trim) and no tree net within 30 um
did better, so the trims stopped at +9.1 ps; and the trims measure each pin
between its early and late arrival, where the check takes the late one, with
the 5% derates of the constraints on cells and nets (the check's mean is
354.9 ps at SS, the trim's 333.2 ps).

The ``cfg_clk`` branch misses only at FF. From the gate to its 175
registers it is 131.5 ps at SS and 93.1 ps at FF (0.71 times), and from the
gate to ``cfg_clk_out`` 137.8 ps and 75.4 ps (0.55 times), against the rule's
0.6 for the chains. The gate's own chain is early at FF by as much as the
port (-18.1 and -17.7 ps), so the port follows the gate, and moving the port
buffer without delay cells did not change that. A chain trimmed at SS alone
cannot meet a plan at FF that the chain's own scaling does not follow;
meeting both needs a trim that weighs each chain's sizes at both corners.
