# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor into
road-tagged hits for the track fitter. It is built in ASAP7 at a 1.12224 GHz
core clock, with 16 memory macros.

![bonaire_hsm placed](runs/bonaire_hsm_place.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`) and the integration notes
(`doc/integration.rst`).

## Status

The design is not signed off. Both levels are placed at full size on their
designed floorplans, and the RTL and its testbench pass. Clock trees, routing,
GDS and the whole sign-off run are the open work.

Closed:
- RTL of every unit at full size (4 partitions of 8 links, 16 macros), with
  `INGRESS_DEPTH` 8, the depth nearest the planned partition size.
- Reference model, two Murphi protocol models (`make model`, outside CI) and
  a self-checking testbench of twelve runs that pass on the RTL.
- Mutants: 26 of 30 caught over all modules and 18 of 20 in control logic.
- Constraints for `func` and `shift` at both levels; early sign-off passes at
  both levels.
- Both levels placed, with placed WNS at SS within 45 ps.

Open:
- Clock trees, routing, GDS, views of the routed partition, and the whole
  `signoff run` at both levels.
- The top's own cell count is about twice the planned 13,000.
- Six surviving mutants (listed in `runs/mutants-r1.rst`).

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| placed WNS at SS, `hsm_layer` | -45 ps | -6.9 ps (depth 16) | place-r1 | 9a09791 |
| placed WNS at SS, `bonaire_hsm` | -45 ps | -2.5 ps | place-r1 | 9a09791 |
| partition cells at synthesis | planned 22,000 | 17,840 at depth 8 (81%) | place-r1 | 9a09791 |
| top's own cells at synthesis | planned 13,000 | 27,163 (209%) | place-r1 | 9a09791 |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048 | bench-r1 | de84908 |
| mutants caught, all / control | 85% / 70% | 26 of 30 / 18 of 20 | mutants-r1 | 5fd5aac |
| SLVT share of instances | 32% | 7 to 8% after placement | place-r1 | 9a09791 |
| setup and hold, every mode and corner | no violation | not yet routed | | |
| `core_clk` skew across the hierarchy | 100 ps | not yet built | | |
| insertion delay, `core_clk` and `lnk_clk` / `cfg_clk` | 595 / 714 ps | not yet built | | |
| hold-buffer area, partition / top | 8% / 10% | not yet built | | |
| static IR drop per rail | 3% | not yet run | | |

Timing figures before the clock tree use ideal clocks and the macros'
typical-only view with a 10% derate, so they are estimates.

## Test command

    bash .ci/run        # runs: make ci

`make ci` runs the sign-off command's lock, design and testbench checks and
its mutants at both levels, the reference model's tests, the flow of
`hsm_layer` through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the floorplan and scan target check and its failing demonstration,
`signoff run --early` on the placed partition and the synthesized top, and
the four-state reset check. It takes about 12 minutes on 4 cores.

Other targets: `make place-hsm_layer place-bonaire_hsm` (the flow by stage),
`make model` (protocol models), `make own-checks` and
`make own-checks-selftest` (the project's own measurements and their failing
demonstrations).

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The protocol models need the Debian package `rumur`.
