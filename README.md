# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor into
road-tagged hits for the track fitter. It is built in ASAP7 at a 1.12224 GHz
core clock, with 16 memory macros.

![bonaire_hsm routed, with the four partitions along the south edge](runs/bonaire_hsm_route.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`) and the integration notes
(`doc/integration.rst`).

## Status

The design is not signed off. The partition `hsm_layer` is signed off:
`signoff run signoff/hsm_layer.toml` gave SIGNOFF PASS on the database that
`make` built from commit 7c5fae1 (run signoff-r3). The top `bonaire_hsm` is
routed to GDS with its skew schedule, its macro grid and a routed repair in
`func` and `shift` (run route-r2, commit 69b09d9). Its whole sign-off run
(signoff-r4) passes every check except slack, electrical and ir: hold on the
request FIFOs' write data (-36.4 ps at FF), hold at the first flop of scan
chain 19 in shift (-125 ps at SS), slew on two long nets (0.336 ns against
0.32) and static drop on VSS (2.57% against 2%). The project's flat timing
and flat skew checks fail as listed under Open.

RTL freeze: the RTL is frozen at commit 0e45a3d, the last to change `rtl/`.
Coverage on it is 100% of lines and branches in the partition (signoff-r3)
and at the top (signoff-r4). Later fixes are made in the layout and constraints.

Die outlines, as built:

| level | die (um) | area (um2) | run |
|---|---|---|---|
| `hsm_layer` | 85.86 x 57.24 | 4,914.6 | signoff-r3 |
| `bonaire_hsm` | 378.00 x 144.45 | 54,602.1 | route-r2 |

Closed:
- RTL of every unit at full size (4 partitions of 8 links, 16 macros), with
  `INGRESS_DEPTH` 8, the depth nearest the planned partition size.
- Reference model, two Murphi protocol models (`make model`, outside CI) and
  a self-checking testbench of twelve runs that pass on the RTL and on the
  netlists of both levels.
- Constraints for `func` and `shift` at both levels, with sdc, constrained
  and exceptions passing at the routed top (signoff-r4).
- `hsm_layer` through clock tree, routing on M1 to M6, GDS and its views, and
  signed off in every mode and corner (run signoff-r3), with its own checks
  (hold buffers, SLVT share, scan shift) passing.
- The top routed on M2 to M7 with 0 router violations, LVS, routing, grid,
  macros, crossings, equivalence, gate-level simulation and power passing;
  setup met in every mode and corner at the top (signoff-r4).
- Static drop at the top on VDD from 7.04% to 1.12%, with straps of their
  own over the macros (route-r2, signoff-r4).
- Coverage and mutants at both levels in CI; mutants caught 28 of 30 at the
  top and 30 of 30 in the partition (run mutants-r2).

Open:
- `bonaire_hsm` hold on `req_data` into the request FIFOs: 83, 132 and 161
  endpoints miss at SS, TT and FF, by up to 36.4 ps (signoff-r4). The write
  data has 35% of the period inside, of which the macro's setup takes
  104 ps at SS, and its hold at FF is 50 ps plus the write clock's offset,
  so at this clocking no buffer fixes hold without breaking setup; routed
  repair stopped at -24.7 ps (route-r2). The fix needs a change of the plan
  at this port, such as a register at the pin or a write clock placed for
  this window.
- `bonaire_hsm` shift hold at `scan_in[19]` into the first `cfg_clk` flop:
  -125 ps at SS. The `cfg_clk` registers sit 124 ps behind the `core_clk`
  mean at SS in sign-off, while the flow, with two corners in one session,
  saw them 38 ps behind; the flow's shift pass therefore left this path.
- `bonaire_hsm` slew at `_27290_/Y` and `_27291_/Y` (0.336 and 0.334 ns at
  SS against 0.32): routed repair does not yet run `repair_design`.
- `bonaire_hsm` static drop on VSS 2.57% at a hold buffer 4.4 um from the
  first M5 strap at the core's west edge; VDD passes.
- Skew schedule, flat at SS (own `clock_skew`, route-r2): `core_clk` skew
  171.6 ps across the hierarchy against 100 (102.6 ps at FF), with the `cfg_clk` registers 124 ps
  late, and scheduled pins up to 36 ps off plan at the hit stores, 56 ps at
  result FIFO 1 and 115 ps at `cfg_clk_out`. The flow's schedule trim after
  routing was tried and dropped (route-r2).
- Flat timing (own `flat_timing`, route-r2): setup -8.9 ps at SS on `stat_sel` into
  `u_layer3` (the top alone meets setup); hold -25.7 / -42.9 ps (func SS /
  FF, request FIFOs as above) and -175.7 / -134.5 ps (shift SS / FF) inside
  the partitions, where the link clocks reach each partition about 200 ps
  before the `core_clk` taps and its crossings and synchronizers see that
  skew in shift. Balancing the link clocks was tried and dropped (route-r2).
- In a session with two corners, the generated clocks `cfg_clk` and
  `cfg_clk_out` take the other corner's latency, so the flow's view of
  them is wrong; the schedule's `cfg_clk` gate offset was planned on it.
- `make signoff` has not yet been run from a clean checkout. Measured stage
  times on 8 threads: the partition 80 minutes to its views, the top about
  2.5 hours from its floorplan to GDS, its sign-off 38 minutes on 14 cores (signoff-r4).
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
| sign-off, `bonaire_hsm` | SIGNOFF PASS | SIGNOFF FAIL as run, since drc, clocks and record passed under pending rows (removed since); open: slack, electrical, ir | signoff-r4 | 69b09d9 |
| setup slack, `bonaire_hsm`, every mode and corner | 0 | +13.8 ps (func, SS) | signoff-r4 | 69b09d9 |
| hold slack, `bonaire_hsm`, every mode and corner | 0 | -36.4 ps (func FF, request-FIFO write data); -125.0 ps (shift SS, `scan_in[19]`) | signoff-r4 | 69b09d9 |
| hold-buffer area and SLVT share, top, routed | 10% / 32% | 3.47% / 10.00% (own script) | route-r2 | 69b09d9 |
| scheduled clock pins against plan, top | 15 ps | at the tree: hit stores -23.1 to +0.5 ps, FIFOs -1.5 to +6.4 ps, partitions -2.9 to +1.8 ps, cfg_clk_out -3.8 ps; routed and flat at SS: up to 115 ps off (own script) | route-r2 | 69b09d9 |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048 | signoff-r2 | 4893c7e |
| mutants caught, all / control (top) | 85% / 70% | 28 of 30 / 19 of 20 | mutants-r2 | a7fb32d |
| mutants caught, all / control (partition) | 85% / 70% | 30 of 30 / 19 of 20 | mutants-r2 | a7fb32d |
| setup and hold at the top, flat timing | no violation | setup -8.9 ps (func SS); hold -42.9 ps (func FF), -175.7 ps (shift SS) (own script) | route-r2 | 69b09d9 |
| top scan shift, 20 chains | pass | SCAN PASS (18,732 flops, own script) | route-r2 | 69b09d9 |
| `core_clk` skew across the hierarchy | 100 ps | 171.6 ps at SS, flat (own script) | route-r2 | 69b09d9 |
| insertion delay from the top ports, `core_clk` and `lnk_clk` / `cfg_clk` | 595 / 714 ps | 431.2 ps and 144.1 ps / 487.7 ps at SS, flat (own script) | route-r2 | 69b09d9 |
| static IR drop per rail, whole chip | 3% (2% at the top) | 1.12% VDD, 2.57% VSS at the top | signoff-r4 | 69b09d9 |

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
