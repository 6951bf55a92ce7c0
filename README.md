# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor into
road-tagged hits for the track fitter. It is built in ASAP7 at a 1.12224 GHz
core clock, with 16 memory macros.

![bonaire_hsm placed, with the four partitions along the south edge](runs/bonaire_hsm_place.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`) and the integration notes
(`doc/integration.rst`).

## Status

The design is not signed off. The partition `hsm_layer` is signed off:
`signoff run signoff/hsm_layer.toml` gave SIGNOFF PASS on the database that
`make` built from commit 7c5fae1 (run signoff-r3). The top `bonaire_hsm` is
placed on its floorplan from the partition's routed views, has its clock
tree with the skew schedule built (run cts-r2), and is routed on M2 to M7
with 0 router violations, filled and streamed to GDS (run route-r1). Its
first whole sign-off run was stopped before its end; of the checks that
ended, it misses setup by 8.8 ps and hold by up to 65.6 ps on the request
FIFOs' write side, slew on 3 pins, and static IR drop by 7.1% against 2%
at the east FIFO column.

RTL freeze: the RTL is frozen at commit 0e45a3d, the last to change `rtl/`.
Coverage on it is 100% of lines and branches in the partition (signoff-r3)
and 99.7% at the top. Later fixes are made in the layout.

Die outlines, as built:

| level | die (um) | area (um2) | run |
|---|---|---|---|
| `hsm_layer` | 85.86 x 57.24 | 4,914.6 | signoff-r3 |
| `bonaire_hsm` | 378.00 x 144.45 | 54,602.1 | cts-r2 |

Closed:
- RTL of every unit at full size (4 partitions of 8 links, 16 macros), with
  `INGRESS_DEPTH` 8, the depth nearest the planned partition size.
- Reference model, two Murphi protocol models (`make model`, outside CI) and
  a self-checking testbench of twelve runs that pass on the RTL and on the
  partition's netlists.
- Constraints for `func` and `shift` at both levels; early sign-off passes at
  both levels.
- `hsm_layer` through clock tree, routing on M1 to M6, GDS and its views, and
  signed off in every mode and corner (run signoff-r3), with its own checks
  (hold buffers, SLVT share, scan shift) passing.
- The top's clock tree with the scheduled pins within 10 ps of plan at the
  partitions and seven of eight hit stores (hit store 0 is 20 ps early), and
  hold buffers at 3.55% (run cts-r2).
- Coverage and mutants at both levels in CI; mutants caught 28 of 30 at the
  top and 30 of 30 in the partition (run mutants-r2).

Open:
- `bonaire_hsm`: the request FIFOs' clock pins land 6 to 44 ps behind plan,
  which leaves hold misses of -38.6 to -65.6 ps on their write data and
  -8.8 ps of setup on `req_valid` (route-r1); hit store 0 is 20 ps early and
  `cfg_clk_out` 34 ps late (cts-r2). Routed repair crashed and is off. A
  whole `signoff run` to its end, drc among it, and flat timing and flat
  skew and insertion through the project's own scripts are still to run.
- In a session with two corners, the generated clocks `cfg_clk` and
  `cfg_clk_out` take the other corner's latency, so the flow leaves their
  hold to sign-off; their real margins are not yet known.
- `make signoff` is written but has not yet been run from a clean checkout,
  so its run time is not known. The partition alone took 80 minutes to its
  views on 8 threads and 15 minutes of sign-off on 5 cores (signoff-r3).
- The top's own cell count is about twice the planned 13,000.
- Surviving mutants (top 5, 12 and 106; partition 105), listed in
  `runs/mutants-r2.rst`.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off, `hsm_layer` | SIGNOFF PASS | SIGNOFF PASS | signoff-r3 | 7c5fae1 |
| setup slack, `hsm_layer`, every mode and corner | 0 | +8.1 ps (func, SS) | signoff-r3 | 7c5fae1 |
| hold slack, `hsm_layer`, every mode and corner | 0 | +4.8 ps (shift, FF); +7.7 ps in func | signoff-r3 | 7c5fae1 |
| `core_clk` insertion inside `hsm_layer` | plan 250 ps | 121.4 ps at SS, skew 32.5 ps | signoff-r3 | 7c5fae1 |
| hold-buffer area, `hsm_layer` | 8% | 5.66% (own script) | signoff-r3 | 7c5fae1 |
| SLVT share, `hsm_layer` | 32% | 10.15% (own script) | signoff-r3 | 7c5fae1 |
| static IR drop inside `hsm_layer` | 1% | 0.24% (VDD), 0.22% (VSS) | signoff-r3 | 7c5fae1 |
| partition outline and utilization | 3:2, 58% | 85.86 x 57.24 um (4,914.6 um2); 58% at the floorplan, 66.0% routed | signoff-r3 | 7c5fae1 |
| partition cells at synthesis | planned 22,000 | 17,922 at depth 8 (81%) | signoff-r3 | 7c5fae1 |
| partition scan shift, four chains | pass | 832, 832, 832 and 901 flops pass (own script) | signoff-r3 | 7c5fae1 |
| top's own cells at synthesis | planned 13,000 | 27,163 (209%) | place-r1 | 9a09791 |
| placed WNS at SS, `hsm_layer` at depth 8 | -45 ps | -3.4 ps | signoff-r2 | 4893c7e |
| placed WNS at SS, `bonaire_hsm` | -45 ps | -4.6 ps | cts-r2 | 7b72926 |
| `bonaire_hsm` after its clock tree, setup / hold (core_clk paths) | 0 / 0 | -5.3 ps / -34.4 ps, both at SS | cts-r2 | 7b72926 |
| hold-buffer area, top | 10% | 3.55% after the clock tree | cts-r2 | 7b72926 |
| scheduled clock pins against plan, top | 15 ps | hit stores -20.5 to -0.5 ps, partitions -9.6 to +2.8 ps, FIFOs +6 to +24 ps, cfg_clk_out +34 ps (at the tree) | cts-r2 | 7b72926 |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048 | signoff-r2 | 4893c7e |
| mutants caught, all / control (top) | 85% / 70% | 28 of 30 / 19 of 20 | mutants-r2 | a7fb32d |
| mutants caught, all / control (partition) | 85% / 70% | 30 of 30 / 19 of 20 | mutants-r2 | a7fb32d |
| setup and hold at the top, flat timing | no violation | not run; the top's own sign-off reads setup -8.8 ps (SS) and hold -65.6 ps (FF) | route-r1 | 9171f96 |
| hold-buffer area and SLVT share, top, routed | 10% / 32% | 3.73% / 9.23% (own script) | route-r1 | 9171f96 |
| top scan shift, 20 chains | pass | SCAN PASS (173 to 1,657 flops a chain, own script) | route-r1 | 9171f96 |
| `core_clk` skew across the hierarchy | 100 ps | top registers 49.4 ps at SS; not measured flat | cts-r2 | 7b72926 |
| insertion delay from the top ports, `core_clk` and `lnk_clk` / `cfg_clk` | 595 / 714 ps | top registers 309.7 to 359.1 ps for `core_clk` and 329.5 to 339.7 ps for `cfg_clk` at SS, estimated; not measured flat | cts-r2 | 7b72926 |
| static IR drop per rail, whole chip | 3% (2% at the top) | 7.04% VDD, 7.10% VSS at the top, worst at the east result FIFO | route-r1 | 9171f96 |

Figures at the top rest on the macros'
typical-only view with a 10% derate, so they are estimates.

## Test command

    bash .ci/run        # runs: make ci

`make ci` runs the sign-off command's lock, design and testbench checks and
its mutants at both levels, the reference model's tests, the flow of
`hsm_layer` through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the floorplan and scan target check and its failing demonstration,
`signoff run --early` on the placed partition and the synthesized top, and
the four-state reset check. It took about 13 minutes in a clean clone with
4 to 6 cores, and under 25 minutes on commit 7b72926 while sharing the
machine with a flow run; it ends with `ci: 10 passed, 0 failed`.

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
