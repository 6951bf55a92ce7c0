route-r8: the top on release 1.2's outline, placed, globally routed and routed
==============================================================================

The top was built again from its floorplan with the release 1.2 floorplan
(commit 1ec483c): each edge's four FIFOs as a block of two columns by two
rows inside the hit-store band, layer 0's and layer 3's hit stores 12.096 um
inward, the die 378.000 x 117.990 um (44,600.2 um\ :sup:`2`), the skew
schedule with FF offsets from each pin's own branch ratio and the result
FIFOs planned at -20 ps, and trims at the late arrival for both corners. The
partition and the top's synthesis are those of release-r3 (the same
inputs); the partition's ``clock`` figures were written again, with the
late insertion added. Flow at 8 threads to the global route, 8 to 14 after.

Floorplan and power grid
------------------------

The first power grid stopped on the hit stores' top edge (``PDN-0179``): the
0.57 um strip between their 0.9 um grid halo and the core's top edge held no
M7 strap. Their halo on that side is now 1.6 um, past the core's edge. The
floorplan rules held on the placed database (``scripts/check_floorplan.tcl``)::

    ok   die 378.000 x 117.990 um, 44600.2 um2 within 45,400 um2
    ok   hit-store band 73.440 to 115.440 um
    ok   request block at the west edge: 2 x 2, MY, channel 6.016 um, 13.360 um from the inner pin face to the next hit store
    ok   result block at the east edge: 2 x 2, R0, channel 6.016 um, 13.640 um from the inner pin face to the next hit store
    ok   request and result ports at their edges, over their FIFOs' rows
    ok   no cell inside a macro keep-out
    floorplan rules hold

Placement and global route, against release-r3
-----------------------------------------------

Flow reports at SS (``FLW-0004``, ``FLW-0011``), with the tree's estimate up
to the clock tree and the global route's parasitics after it:

.. list-table::
   :header-rows: 1

   * - stage
     - route-r8
     - release-r3
   * - global placement, WNS / TNS
     - -317.7 / -133,636 ps
     - -252.1 / -159,369 ps
   * - placement (after repair), WNS / TNS, cells
     - -7.7 / -21.4 ps, 33,094
     - -3.2 / -14.5 ps, 33,238
   * - clock tree, WNS / TNS, cells
     - -15.5 / -43.7 ps, 35,184
     - +2.5 / 0.0 ps, 35,929
   * - global route before repair, WNS / TNS
     - -150.7 / -23,711 ps
     - -99.9 / -10,842 ps
   * - global route after repair (20 ps margin), WNS / TNS
     - -18.1 / -83.3 ps
     - -17.8 / -33.7 ps
   * - global-route wire length, overflow
     - 339,841 um, 0
     - 329,866 um, 0
   * - SLVT share after the global route
     - 11.2%
     - 9.4%

Usage per layer at the global route (route-r8 / release-r3): M2 24.9 / 18.2%,
M3 17.1 / 11.2%, M4 14.9 / 10.2%, M5 6.8 / 3.7%, M6 21.8 / 13.3%, M7 0.5 /
0.1%, all 14.8 / 9.9%, with no overflow on any layer. The rows are fuller on
the smaller die; the demand is about the same (482,473 against 465,685
units).

Congestion map of the global route (``make congestion-bonaire_hsm``, the
router's usage against capacity per bin of 4 x 4 routing cells, straps and
macro obstructions counted; mean / worst bin; excerpt of
``runs/bonaire_hsm_congestion_grt.txt``)::

    region                                   M2        M3        M4        M5       M6       M7       all
    west block and channel                   82%/100%  82%/100%  77%/100%  65%/89%  61%/94%  60%/81%  73%/94%
    west rows before the hit store           56%/89%   42%/72%   37%/73%   33%/56%  46%/84%  38%/50%  43%/60%
    west rows under and over the block       49%/85%   35%/83%   32%/57%   31%/58%  43%/63%  40%/67%  38%/60%
    east block and channel                   82%/100%  81%/100%  78%/100%  67%/92%  63%/89%  62%/75%  74%/92%
    east rows before the hit store           59%/90%   44%/74%   39%/78%   34%/68%  54%/88%  38%/51%  45%/64%
    hit-store band                           70%/100%  59%/100%  52%/100%  45%/98%  57%/94%  43%/81%  56%/94%

The blocks read high because the FIFOs obstruct M1 to M4 and carry their own
straps; the rows that hold the queues' logic, before the hit stores and under
and over the blocks, stay under 65% over all layers in their worst bin.
Outside the macros, 560 bins of the rows above the partitions are over 80%
(release-r3: 539). Pictures: ``runs/bonaire_hsm_density_place.png`` (cell
density of the placement, 4 um bins) and ``runs/bonaire_hsm_congestion_grt.png``.
The density picture shows the rows beside the blocks and between the hit
stores used, and no row left idle above the partitions; the densest bins are
the channel between partitions 1 and 2, under the north centre, and the
rows before each inner pin face.

Judged there: no overflow, setup at the global route within 0.3 ps of
release-r3's, and the rows near the blocks under 65%. Detailed routing went
ahead: 0 violations at the end of detailed routing and 0 antenna violations.

Routed
------

- Setup at SS after routing, before any routed repair: +2.0 ps (release-r3
  -32.4 ps); hold at FF -2.5 ps, repaired by the mission pass at FF (298 nets
  routed again).
- The routed trim worked in both sessions: every pin's FF error measured in
  its own session, each chain sized for both corners; after it, every pin was
  within 8.4 ps at SS and 7.7 ps at FF in its view, except hit store 1's
  first buffer (+14.0 ps at SS, -0.5 ps at FF: sizes step by about 30 ps
  there and no tree net within 30 um did better).
- The first closing trim stopped: its delay cell took the name
  ``clock_trim_1``, which the routed trim had given to ``cfg_clk_out``'s
  delay cell (fixed in fa5dc4d; the stamps of the stages before it were
  written again by hand, since the fix changes nothing where no name is
  taken).
- After the closing passes, the final report read setup -0.847 ps at func
  SS: the shift passes' hold buffers took the first mission pass's +0.6 ps
  away, and that pass had repaired nothing at its zero threshold. A mission
  pass at SS after the shift passes was added; it repaired to +4.5 ps in its
  view and read -7.8 ps once routed (``tag_errors[63]``, 22 logic levels from
  a late leaf to an early one). A second such pass read +6.7 ps, because its
  12 pin swaps had routed no net again: the reroute step counted only cells
  that changed master or place, which left the swapped pins' wires on the
  old pins. Fixed in f268b6a (both nets of a swapped pin are routed again);
  with the fix the two passes read -7.8 and -0.1 ps, and with a 15 ps repair
  margin -3.1 and -3.6 ps. The repairs stop near +5 ps in their own view on
  the request queue 2 paths (``group_tag`` to ``read_pointer``, launched
  from a leaf of the tree's east half at 359 ps and captured in the west
  half at 293 ps, over a 74 ps haul) and lose 5 to 12 ps once routed.
- That run was stopped there, and route-r9 starts from the routed repair
  with setup repaired from under 10 ps to 15 ps from the routed repair on
  (commit 68d8729).

Skew schedule, own check on route-r8's last database
-----------------------------------------------------

``clock_skew`` at SS and FF on the flow's final netlist and extraction: skew
71.7 ps at SS and 51.4 ps at FF against 100; insertion ``core_clk`` 403.6 ps
(limit 595), ``cfg_clk`` 381.8 ps (714), link clocks 144.0 ps at SS. The
scheduled pins missed: at SS hit stores 0 and 3 up to 30.1 ps late of their
plan, result FIFOs 2 and 3 25.8 and 36.4 ps early, ``cfg_clk_out`` 15.8 ps
late; at FF result FIFOs 2 and 3 16.8 and 25.1 ps early. The ``cfg_clk``
gate was at -130.4 ps (SS) and -82.4 ps (FF) against -125 and -89, and
``cfg_clk_out`` at +15.8 and -12.9 ps against 0 and -13: under the branch
ratios both are within 7 ps at FF, where release-r3 missed by 18.1 and 17.7
ps under the single 0.6 ratio (finding A2). The own check refused both
failing demonstrations by hand on these files: a hit store's FF offset moved
by 1 ps, and the gate's FF offset at the old ratio (-75 ps). The result
FIFOs' inputs kept 9.8 to 29.0 ps of hold at FF and 366.0 ps or more of
setup at SS (``scripts/macro_paths.tcl``; release-r3: 7.4 to 13.1 ps and
247.7 ps, finding A3). Two causes of the misses were found:

- The trims counted each partition's registers at the pin's late arrival
  plus the partition's late insertion from an ideal clock port (131.4 ps at
  SS), while flat they arrived at the pin's late arrival plus 118.6 ps; the
  mid insertion (121.4 ps) is 2.8 ps off. The trims now use it (b575703).
- Result FIFO 2's read clock was 5.9 ps off plan in the first closing trim's
  own view and 39 ps earlier once that trim's resized chain was routed again.
  A second closing trim on the routing of the first now follows (b575703).

The routed top (the closing passes' last database): ``runs/bonaire_hsm_final_route-r8.png``.

Sign-off of route-r8's last database
------------------------------------

``signoff run signoff/bonaire_hsm.toml`` (5 jobs, 34 minutes) on the
database after the closing passes with the 15 ps margin (setup -3.6 ps in
the final report): SIGNOFF FAIL, 25 passed; failed ``slack``, ``ir``,
``clocks``, ``levels`` and ``record``. It was run for the layout checks of the
new outline; ``drc``, ``lvs``, ``antenna`` (n/a), ``routing``, ``grid``,
``macros``, ``placement``, ``electrical``, ``power``, ``corners``,
``parasitics``, ``sdc``, ``constrained``, ``crossings``, ``equiv`` and
``gatesim`` passed on it.

- ``slack``: setup at func SS -3.579 ps, the request queue 2 path above;
  hold +9.8 ps at FF.
- ``ir``: 2.425% on VDD (17.0 mV at request FIFO 1, the west block's inner
  column, bottom row) and 2.490% on VSS (17.4 mV at result FIFO 1, the east
  block's inner column), against 2%. Release-r3 read 1.14% and 1.06%.
  Sign-off feeds each rail over its M9 straps (21.6 um apart) and counts M8
  and M9 at 0.401 ohm a square; the inner columns stood 9 to 12 um from the
  nearest M9 strap of each rail. M9 is now at 10.8 um (commit 60e8bee), and
  the specification's estimate, which had taken M8 at 8.4 mohm a square,
  is corrected.
- ``clocks``: clock slew 78.0 ps at TT against 60, at the leaf
  ``clknet_leaf_56_core_clk`` (24 register pins spread over 92 x 4 um, x 95.7
  to 188.0 um, already a BUFx16f after the routed trim's leaf sizing); 23 of
  5,404 pins over. Release-r3 read 48.4 ps. Not mended in this run: a leaf
  this long needs its loads split, which the trims do not do.
- ``levels``: the development build's partition had no sign-off run of its
  own beside it; ``record``: die and core area, power and wire length moved
  with the outline, as expected before the release records them.

Figures of that run: die 44,600 um\ :sup:`2` (378.00 x 117.99 um), core
43,534 um\ :sup:`2`, cell area 5,004.4 um\ :sup:`2`, wire 278,960 um, power
123.85 mW (estimate: the macros' power is their Liberty and budget), timed
endpoints 24,703, synthesis cells 28,360, bench 1,048 cycles.
