route-r10: the top on release 1.2's outline with route-r8's fixes
==================================================================

The top was built again from its power grid (commit ad4ab4e's flow; the
floorplan, the partition and the top's synthesis as in route-r8) with the
fixes that route-r8's reports called for:

- M9 straps at 10.8 um, so that a strap of each rail crosses every FIFO
  column (60e8bee).
- Setup repaired from under 10 ps to 15 ps in the routed repair and the
  mission passes at SS (68d8729).
- A second closing trim on the routing of the first, and the partitions'
  registers counted at their insertion between early and late (b575703).
- Swapped pins' nets routed again (f268b6a).
- A clock leaf over the slew limit whose pins spread over more than 60 um is
  split (ad4ab4e).

route-r9 was the same build without the M9 change and the leaf split; it was
stopped in its routed trim, once route-r8's sign-off had read the IR drop.
The placement (33,094 cells, WNS -7.7 ps) and the clock tree (WNS -15.5 ps)
came out as in route-r8, since the grid changed only M9. Flow at 14 threads,
beside CI for its first 15 minutes. The leaf split and its setting were
committed while the run was in its global route, and the routed trim and
every later stage used them. The global route's stamp predates them, so the
next ``make`` runs the top again from its global route; that stage's trim
only reports, and the split acts only on the routed database, so its
database would be the same.

Routed trim: ``clknet_leaf_56_core_clk`` (99.2 ps of slew at SS, pins over
96.6 um) was split 12 and 12; register mean 375.0 ps at SS over 9,161
registers.

Static IR drop
--------------

``signoff run --only ir`` on the second closing trim's database (supplies of
the cells that the repairs had added connected by ``global_connect`` in a
copy, ``build/irtest/close2.odb``, since the intermediate databases leave that
to the final stage): PASS, 1.175% on VDD (8.2 mV at result FIFO 1, the east
block's inner column) and 1.069% on VSS (7.5 mV at a clock leaf buffer),
against 2%, with 35 M9 straps of each rail feeding it. Route-r8 read 2.425%
and 2.490% on the 21.6 um M9 pitch, release-r3 1.144% and 1.06% (estimates:
the macros' power is their Liberty and budget). The block therefore adds
about 0.03 percentage points over release 1.1's columns once an M9 strap of
each rail crosses every FIFO column.

Routed repair and closing passes
--------------------------------

- Routed repair at SS: -1.7 ps before; repaired to +12.6 ps in its view with
  20 pin swaps (42 nets routed again). At FF: hold -18.0 ps, repaired (303
  nets).
- The routed trim split ``clknet_leaf_56_core_clk``; the closing trims moved
  no chain and sized no leaf.
- After the two closing trims, setup at SS read -17.1 ps; the mission pass
  at SS repaired it (71 nets routed again). At FF hold -4.5 ps, repaired
  (398 nets).

- The shift passes at SS, TT, FF and SS repaired hold; after them setup at
  SS read -15.0 ps.
- The first mission pass at SS repaired to -6.6 ps in its own view (3 cells
  sized, 40 pin swaps) and read -23.7 ps once its 84 nets were routed again;
  the second repaired to -7.6 ps in its view (25 pin swaps, 48 nets). The
  worst path is request queue 2's ``group_tag`` to ``read_pointer[4]``, as
  in route-r8. The passes do not converge: the swaps' gains in the repair's
  view are lost, and more, once routed. Next: closing repairs by sizing and
  Vt only, and the path's clock halves or registers brought together.

Final report (sign-off's view of timing, one mode and corner a session):
setup -14.570 ps at func SS (TNS -77.3 ps), +97.3 ps at TT and +134.5 ps at
FF; hold +27.0 ps at SS, +17.5 ps at TT and +9.95 ps at FF in func, +10.0 ps
at FF in shift; 36,509 cells (LVT 30.7%, RVT 58.2%, SLVT 11.1%). Sign-off
was not run whole on it, since setup misses.

Own ``clock_skew`` on the flow's final netlist and extraction: at FF every
scheduled pin within 7.5 ps of its plan (PASS, skew 58.7 ps); at SS 16 of
18 within 15 ps, with hit store 3's first buffer 25.6 ps and result FIFO 3
21.2 ps late (FAIL), skew 66.8 ps, ``core_clk`` insertion 404.9 ps at SS.
Route-r8 missed by 36.4 ps at SS and 25.1 ps at FF.

The routed top (its final database): ``runs/bonaire_hsm_final_route-r10.png``.
