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
`make` built from commit 7c5fae1 (run signoff-r3), and again on a rebuild
from a clean checkout of commit 870bde4 (run release-r1). The top
`bonaire_hsm` is routed to GDS (run route-r3, commit bbfa392). Its whole
sign-off run (signoff-r5) passes every check but slack, electrical and
clocks: hold on the request FIFOs' write data (-20.5 ps at FF), output hold
at `cfg_clk_out` in shift (-41.9 ps at FF) and one shift hold of -2.8 ps,
slew on two long nets (0.334 ns against 0.32) and clock slew at one leaf
(83.8 ps at TT against 60). Static drop now passes (VDD 1.11%, VSS 1.04%);
its verdict also counted ir as failed because a stale pending row stood
over it, which is removed.
The project's flat timing and flat skew checks fail as listed under Open.

RTL freeze: the RTL is frozen at commit 0e45a3d, the last to change `rtl/`.
Coverage on it is 100% of lines and branches in the partition (signoff-r3)
and at the top (signoff-r4 and signoff-r5). Later fixes are made in the layout and constraints.

Die outlines, as built:

| level | die (um) | area (um2) | run |
|---|---|---|---|
| `hsm_layer` | 85.86 x 57.24 | 4,914.6 | signoff-r3 |
| `bonaire_hsm` | 378.00 x 144.45 | 54,602.1 | route-r3 |

Closed:
- RTL of every unit at full size (4 partitions of 8 links, 16 macros), with
  `INGRESS_DEPTH` 8, the depth nearest the planned partition size.
- Reference model, two Murphi protocol models (`make model`, outside CI) and
  a self-checking testbench of twelve runs that pass on the RTL and on the
  netlists of both levels.
- Constraints for `func` and `shift` at both levels, with sdc, constrained
  and exceptions passing at the routed top (signoff-r5).
- `hsm_layer` through clock tree, routing on M1 to M6, GDS and its views, and
  signed off in every mode and corner (runs signoff-r3 and release-r1), with
  its own checks (hold buffers, SLVT share, scan shift) passing.
- The top routed on M2 to M7 with 0 router violations, LVS, routing, drc,
  grid, macros, crossings, equivalence, gate-level simulation and power
  passing; setup met in every mode and corner at the top (+2.6 ps at func
  SS, signoff-r5).
- Static drop at the top: 1.11% on VDD and 1.04% on VSS (signoff-r5), with
  straps of their own over the macros and the core's M5 straps reaching the
  first row beyond each partition's and hit store's halo (route-r3).
- The `cfg_clk` registers at the `core_clk` register mean (20.7 ps before
  it at SS, signoff-r5; 102 ps after it in signoff-r4), which closed the
  shift hold at `scan_in[19]` and the flat setup miss from `stat_sel`.
- `core_clk` skew across the hierarchy, flat: 86.1 ps at SS and 74.2 ps at
  FF against 100 (own `clock_skew`, route-r3).
- Flat timing in shift mode at SS and FF, and flat setup at SS (+8.2 ps),
  on the proof of the scan shift check with `--poison` (route-r3).
- Coverage and mutants at both levels in CI; mutants caught 28 of 30 at the
  top and 30 of 30 in the partition (run mutants-r2).

Open:
- `bonaire_hsm` hold on `req_data` into the request FIFOs: 43, 130 and 164
  endpoints miss at SS, TT and FF, by up to 20.5 ps (signoff-r5; 36.4 ps in
  signoff-r4). The write data has 35% of the period inside and the macro
  needs 50 ps of hold. The write clock's chain now ends in an RVT delay cell
  that makes it earlier at FF for the same SS arrival, and the top's hold
  buffers are the SLVT BUFx4, which keeps the most of its SS delay at FF;
  the flow's two-corner repair ended at -7.2 ps, 13 ps better than
  sign-off's single-corner view. Next: a routed repair against sign-off's
  view of the port, with SS setup on the same paths at +2.6 to +70 ps.
- `bonaire_hsm` output hold at `cfg_clk_out` in shift: -34.8 / -38.6 /
  -41.9 ps at SS / TT / FF. The port is balanced to the `cfg_clk` registers,
  which now stand 21 ps before the register mean, and the shift constraints
  count the held outputs from that mean. Also a shift hold of -2.8 ps at FF
  into `u_axi_regs.configuration[20]/SI`.
- `bonaire_hsm` slew at `_27288_/Y` and `_27291_/Y` (0.334 and 0.325 ns at
  SS against 0.32): the routed repair's `repair_design` fixed 5 other nets
  but its two-corner view does not see these two.
- `bonaire_hsm` clock slew at TT: 83.8 ps against 60 at 12 pins of one leaf
  net, a BUFx8 driving 24 registers spread over 50 x 20 um (signoff-r5).
- Skew schedule, flat (own `clock_skew`, route-r3): scheduled pins up to
  45.7 ps off plan at SS (result FIFO 1 +45.7, a hit store -26.4, the
  `cfg_clk` gate -21.0, request FIFO 0 +19.2 ps) and 33.2 ps at FF, against
  15. At the tree all but the `cfg_clk` gate and two hit stores were within
  13 ps; routing moves them.
- Flat timing (own `flat_timing`, route-r3): hold -22.3 / -25.0 ps at func
  SS / FF on the request port, as above.
- In a session with two corners, the generated clocks `cfg_clk` and
  `cfg_clk_out` take the other corner's latency, so the flow's view of
  them is wrong; the `cfg_clk` gate's offset is now planned from sign-off's
  single-corner figures.
- `make signoff` has been run from a clean checkout only at commit 870bde4
  (run release-r1), before this round of layout changes.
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
| sign-off, `hsm_layer`, from a clean checkout | SIGNOFF PASS | SIGNOFF PASS | release-r1 | 870bde4 |
| sign-off, `bonaire_hsm` | SIGNOFF PASS | SIGNOFF FAIL: clocks (clock slew at one leaf), and ir passed under a stale pending row (removed since); open: slack, electrical | signoff-r5 | bbfa392 |
| setup slack, `bonaire_hsm`, every mode and corner | 0 | +2.6 ps (func, SS) | signoff-r5 | bbfa392 |
| hold slack, `bonaire_hsm`, every mode and corner | 0 | -20.5 ps (func FF, request-FIFO write data); -41.9 ps (shift FF, output hold at `cfg_clk_out`) | signoff-r5 | bbfa392 |
| clock slew at register clock pins, top | 60 ps | 83.8 ps at TT (12 pins of one leaf) | signoff-r5 | bbfa392 |
| hold-buffer area and SLVT share, top, routed | 10% / 32% | 5.87% / 16.64% (own script) | route-r3 | bbfa392 |
| scheduled clock pins against plan, top | 15 ps | at the tree (flow's estimate): hit stores -20.2 to +5.8 ps, request FIFOs -13.1 to -0.5 ps, result FIFOs -1.4 to +4.3 ps, partitions -8.7 to +1.0 ps, `cfg_clk` gate -16.0 ps, `cfg_clk_out` -3.8 ps; routed and flat: up to 45.7 ps off at SS, 33.2 ps at FF (own script) | route-r3 | bbfa392 |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048 | signoff-r2 | 4893c7e |
| mutants caught, all / control (top) | 85% / 70% | 28 of 30 / 19 of 20 | mutants-r2 | a7fb32d |
| mutants caught, all / control (partition) | 85% / 70% | 30 of 30 / 19 of 20 | mutants-r2 | a7fb32d |
| setup and hold at the top, flat timing | no violation | setup +8.2 ps (func SS); hold -25.0 ps (func FF); shift met at SS and FF (own script) | route-r3 | bbfa392 |
| top scan shift, 20 chains | pass | SCAN PASS (18,732 flops), and with X at every scan flop's D, non-scan flop and macro read port (own script) | route-r3 | bbfa392 |
| `core_clk` skew across the hierarchy | 100 ps | 86.1 ps at SS, 74.2 ps at FF, flat (own script) | route-r3 | bbfa392 |
| insertion delay from the top ports, `core_clk` and `lnk_clk` / `cfg_clk` | 595 / 714 ps | 420.4 ps and 144.1 ps / 357.8 ps at SS, flat (own script) | route-r3 | bbfa392 |
| static IR drop per rail, whole chip | 3% (2% at the top) | 1.11% VDD, 1.04% VSS at the top | signoff-r5 | bbfa392 |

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
4 to 6 cores, and 24 minutes on commit bbfa392 while sharing the machine
with two flow runs; it ends with `ci: 10 passed, 0 failed`.

`make signoff` rebuilds every level from the committed files to GDS, runs
`signoff run` whole at both levels and then the project's own checks. From a
clean checkout of commit 870bde4 on 8 flow threads, beside a second flow
run, the layouts took 233 minutes, both sign-off runs another 65 and the
own checks 37: 335 minutes in all (run release-r1). The rebuilt databases
gave the same sign-off figures as the runs made stage by stage.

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
