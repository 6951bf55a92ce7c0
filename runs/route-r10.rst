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
beside CI for its first 15 minutes. The global route's stamp was written
again by hand after the leaf split and its setting were added during the
run: the global route's trim only reports, and the split acts only on the
routed database.

Routed trim: ``clknet_leaf_56_core_clk`` (99.2 ps of slew at SS, pins over
96.6 um) was split 12 and 12; register mean 375.0 ps at SS over 9,161
registers.

ROUTE_R10_BODY
