# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor into
road-tagged hits for the track fitter. It is built in ASAP7 at a 1.12224 GHz
core clock, with 16 memory macros.

![bonaire_hsm as routed in route-r4: the four partitions (green) along the south edge, the hit-store macros above them and the request and result FIFO columns at the west and east edges (orange), standard cells (blue) in the channels](runs/bonaire_hsm_final.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`) and the integration notes
(`doc/integration.rst`).

## Status

The design is not signed off. The partition `hsm_layer` is signed off:
`signoff run signoff/hsm_layer.toml` gave SIGNOFF PASS on its database (built
from commit 7c5fae1, rebuilt identically from a clean checkout of 870bde4 in
run release-r1), again under the current lock with the die-area goals and the
new bench cases (run signoff-r6), and with `--release` (run signoff-r6).
This round began with an empty build folder, and the partition rebuilt from
it at 8 flow threads gave signoff-r6's figures to the last digit and SIGNOFF
PASS again (run signoff-r8, commit 86a37bb).

The top `bonaire_hsm` was rebuilt from synthesis for the request capture
stage and the closure fixes (run route-r4, commit 00028b6; finished again at
ecbf32f so that its netlist holds no net and instance of one name). Its whole
sign-off run on that database (signoff-r7) leaves two items open, against
five classes in signoff-r5: one shift hold path at `scan_in[19]` (-16.5 ps at
SS) and slew on one high-fanout enable net in result queue 0 (0.334 ns at SS
against 0.32). Setup, every func hold path (the request port among them),
clock slew, `cfg_clk_out` in shift, static drop and every other check
pass. The first run on it (signoff-r6) could not read the netlist,
where a net and a delay cell shared a name, and failed the clocks check on
a pending row written before the run. The project's flat timing passed in
both modes, but its shift check did not then time the AXI4-Lite registers;
corrected, it fails at `scan_in[19]` as sign-off does. Its skew check fails
on three scheduled pins (see Open).

The route-r4 database was lost with the build folder, so the top is being
built again (run route-r5) with closing passes after the routed repair
(`flow/scripts/close.tcl`), which address signoff-r7's two items and the
skew schedule at their causes: the shift passes open the clock gates that
`scan_en` holds (OpenSTA passed no test clock through them, so the flow never
saw the `scan_in[19]` path), the electrical pass splits the loads of a net
whose far loads exceed 90% of the slew limit, and the scheduled pins are
trimmed twice more on new extractions. Every stage of route-r5 up to the
routed repair repeated route-r4's figures exactly. The second closing trim
measured every scheduled pin within 14.2 ps of plan at SS in the flow's
view, on the routing of the first, whose predictions held within 6.0 ps
(route-r5).
The electrical pass split `net9301`'s 92 loads among 4 buffers, and the
func pass at SS read setup +6.3 ps in its own view. At this landing the
func passes at TT and FF, the shift passes, the final stage and the top's
sign-off had not ended.
The route-r4 and signoff-r7 figures in the table below stand as the record
of those runs until route-r5's sign-off replaces them.

RTL: the freeze at commit 0e45a3d was reopened once, for the request port's
capture flops and the first group after a core reset (commit fc6a8e4,
findings Q1 to Q3 in the review table), on signoff-r5's hold report and
bench-r1's miss. The partition's RTL is unchanged since the freeze.

Die outlines, as built:

| level | die (um) | area (um2) | goal | run |
|---|---|---|---|---|
| `hsm_layer` | 85.86 x 57.24 (fixed) | 4,914.6 | 4,865 to 4,915 | signoff-r6 |
| `bonaire_hsm` | 378.00 x 144.45 | 54,602.1 | at most 54,603 | route-r4 |

Closed:
- RTL of every unit at full size (4 partitions of 8 links, 16 macros), with
  `INGRESS_DEPTH` 8, the depth nearest the planned partition size. The
  request port is captured in flops at the west edge, with two counts, a
  bypass and a copy of the last write, so that no request takes longer than
  before (12 cycles from request to first result in an idle layer, 13
  before), and the first group after a core reset is classified against the
  oldest stored event (1,046 to 1,047 cycles, 1,164 to 1,166 before).
- Reference model, two Murphi protocol models (`make model`, outside CI) and
  a self-checking testbench of twelve runs that pass on the RTL at both
  levels (runs mutants-r3 and signoff-r6).
- Mutants: top 29 of 30 and partition 30 of 30 (run mutants-r3). Top 12
  is caught by a run that carries every merged-hit counter past 16,384.
- `hsm_layer` through clock tree, routing on M1 to M6, GDS and its views,
  signed off in every mode and corner, with its own checks passing.
- Constraints for `func` and `shift` at both levels. `cfg_clk_out` is a
  generated clock at its port in both modes, which sign-off accepts
  (sdc and constrained passed on it in a trial on route-r3, recorded in
  signoff-r6, and in signoff-r7).
- The top's long hauls get repeaters every 100 um at placement; its SS view
  at global route shows no slew, capacitance or fanout violation (route-r4).
- The scheduled clock pins are measured at SS alone on the global route and
  trimmed on the routed database (`flow/scripts/clock_trim.tcl`); after the
  trim every pin was within 12.6 ps of its offset in the flow's view
  (route-r4).
- `make handoff` builds every view of both levels, with a manifest; on the
  final route-r4 and partition databases every hand-off SDC, read with the
  hand-off files alone, gives the project SDC's worst slack at each level,
  mode and corner (commit ecbf32f).
- `core_clk` skew across the hierarchy, flat: 72.0 ps at SS and 63.3 ps at FF
  against 100 (own `clock_skew`, route-r4).
- Hold-buffer area and SLVT share at both levels (own `cell_mix`).
Open:
- `bonaire_hsm` shift hold: -16.5 / -4.3 ps at SS / TT from `scan_in[19]`
  into `u_axi_regs.configuration[5]/SI`, one endpoint that the flow's
  single-corner SS shift pass read as met (signoff-r7). Cause: the
  `cfg_clk` gate, whose SE `scan_en` holds at 1 in shift, passes no test
  clock in OpenSTA, so neither the flow nor the own flat check timed the
  AXI4-Lite registers; with the gate opened, the flat check read -41.4 ps
  at SS on route-r4's database (its log was lost with the build folder),
  so the own flat timing, which passed in route-r4 without the path, fails
  in shift as corrected. The closing shift passes of route-r5 repair it;
  not yet measured.
- `bonaire_hsm` slew: 0.334 / 0.348 / 0.378 ns at SS / TT / FF (20 to 35
  pins, limit 0.32) on the skid-register enable of result queue 0, one
  BUFx24 driving 92 pins from `run_ready[0]` (signoff-r7). The driver's
  own output switches in 17 ps; the far loads are slow from the route's
  resistance, so the closing electrical pass splits the loads among
  buffers near them (route-r5); not yet measured.
- Skew schedule, flat at SS: request FIFO 0 at -39.4 ps, `cfg_clk_out`
  +16.3 ps and result FIFO 2 +15.3 ps against 15; the other 15 scheduled
  pins within 10.8 ps (own `clock_skew`, route-r4; 45.7 ps in route-r3).
  The flow's routed trim read every pin within 12.6 ps before the later
  repairs and its own reroute of the trimmed nets; route-r5 trims twice
  more after the routed repair, each time on a new extraction.
- Own scan shift check at the top: on signoff-r6's netlist it could not
  compile, because the routed trim had named a delay cell and its output net
  alike (`clock_trim_1`). On signoff-r7's netlist it passed (`SCAN PASS`,
  20 chains, 1,999 shift cycles, 14 minutes), a run whose log was lost with
  the build folder before it landed; it runs again on route-r5's netlist.
- The flow repairs port budgets in two-corner sessions, whose reference
  register for the port delays sits 60 ps off the register mean at SS: it put
  905 hold buffers on the 132 request-port bits and reads the port paths'
  setup 60 ps short (route-r4). Sign-off, one corner at a time, passes them.
- `make signoff` has been run from a clean checkout only at commit 870bde4
  (run release-r1), before the closing passes. From route-r5's stage times
  the whole run, with the partition's sign-off now beside the top's flow,
  is estimated at about eight hours at 8 flow threads (partition 100
  minutes, the top to its routed repair 148, closing passes about 145,
  then the top's final stage, sign-off and the own checks), with no margin
  left in an eight-hour run; it has to be shortened before the release run. Release 1.0 is not made: the top is not
  signed off.
- Partition mutant 105 and top mutants 5 and 106 survive; each changes only
  what the interface leaves free at a link reset (run mutants-r3).
- The top's own cell count (27,053 at synthesis of the frozen RTL, 28,380
  with the capture stage) stands above its locked synthesis ceiling of
  26,000, which is twice the first estimate; the specification's planned
  split is corrected from the run (section Levels). The top's synthesis
  report compares against the corrected 27,000; the partition's still
  against the first plan of 22,000, since changing its settings rebuilds
  the signed-off partition.
- The routed repair (`eco.tcl`) and the routed trim (`clock_trim.tcl`) keep
  their own copies of the legalise-and-reroute step that the closing passes
  use, without the closing passes' retry on `DRT-1231` and their stop on
  routing violations; the routed repair's shift pass, which no level runs
  now, still has the clock-gate blind spot.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off, `hsm_layer` | SIGNOFF PASS | SIGNOFF PASS, and with `--release`; again on the database rebuilt from an empty build folder | signoff-r6, signoff-r8 | e974ade, 00028b6, 86a37bb |
| setup slack, `hsm_layer`, every mode and corner | 0 | +8.1 ps (func, SS) | signoff-r6, signoff-r8 | e974ade, 86a37bb |
| hold slack, `hsm_layer`, every mode and corner | 0 | +4.8 ps (shift, FF); +7.7 ps in func | signoff-r6, signoff-r8 | e974ade, 86a37bb |
| `core_clk` insertion inside `hsm_layer` | plan 250 ps | 121.4 ps at SS, skew 32.5 ps | signoff-r3 | 7c5fae1 |
| hold-buffer area, `hsm_layer` | 8% | 171.0 um2, 5.66% of 3,022.5 um2 (own script) | signoff-r3, signoff-r8 | 7c5fae1, 86a37bb |
| SLVT share, `hsm_layer` | 32% | 10.15% (own script) | signoff-r3, signoff-r8 | 7c5fae1, 86a37bb |
| static IR drop inside `hsm_layer` | 1% | 0.24% (VDD), 0.22% (VSS) | signoff-r6 | e974ade |
| partition outline (goal 4,865 to 4,915 um2) | fixed, 58% | 85.86 x 57.24 um (4,914.6 um2); 58% at the floorplan, 66.0% routed | signoff-r6 | e974ade |
| partition cells at synthesis | planned 18,000 (22,000 first plan) | 17,922 at depth 8 | signoff-r6 | e974ade |
| partition scan shift, four chains | pass | 832, 832, 832 and 901 flops pass (own script) | route-r4, signoff-r8 | 00028b6, 86a37bb |
| top's own cells at synthesis | planned 27,000 (13,000 first plan); ceiling 26,000 | 28,380 | route-r4 | 00028b6 |
| sign-off, `bonaire_hsm` | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; open: slack (one shift hold path), electrical (slew on one net) | signoff-r7 | ecbf32f |
| setup slack, `bonaire_hsm`, every mode and corner | 0 | met in every mode and corner, +0.5 ps at func SS (+2.6 ps in signoff-r5) | signoff-r7 | ecbf32f |
| hold slack, `bonaire_hsm`, every mode and corner | 0 | func met at every corner (request port closed; -20.5 ps in signoff-r5); shift -16.5 ps at SS and -4.3 ps at TT from `scan_in[19]` into one `cfg_clk` register | signoff-r7 | ecbf32f |
| clock slew at register clock pins, top | 60 ps | met at every corner (83.8 ps at TT in signoff-r5) | signoff-r7 | ecbf32f |
| max slew, top | 0.32 ns | 0.334 ns at SS, 0.378 ns at FF, on one enable net of result queue 0 (20 to 35 pins) | signoff-r7 | ecbf32f |
| hold-buffer area, top, routed | 10% | 283.5 um2, 5.57% of 5,092.3 um2 (own script) | route-r4 | 00028b6 |
| SLVT share, top, routed | 32% | 10.83% (own script) | route-r4 | 00028b6 |
| scheduled clock pins against plan, top | 15 ps at SS | flow, SS, routed: 34.4 ps before the trim, 12.6 ps after it; flat: 39.4 ps at SS (request FIFO 0 -39.4, `cfg_clk_out` +16.3, result FIFO 2 +15.3, the other 15 within 10.8), 40.0 ps at FF (own script); route-r5, flow, SS, before the second closing trim: every pin within 14.2 ps (flat check not run) | route-r4, route-r5 | 00028b6, 51c7829 |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048; the first group after a core reset 1,046 to 1,047 | signoff-r6 | e974ade |
| request to first result, idle layer | no longer than before the capture stage (13 cycles) | 12 cycles | signoff-r6 | e974ade |
| mutants caught, all / control (top) | 85% / 70% | 29 of 30 / 19 of 20 | mutants-r3 | e974ade |
| mutants caught, all / control (partition) | 85% / 70% | 30 of 30 / 19 of 20 | mutants-r3 | e974ade |
| setup and hold at the top, flat timing | no violation | func setup +5.5 ps (SS), hold +4.3 ps (FF); shift hold +26.3 / +9.4 ps (SS / FF) without the AXI4-Lite registers, -41.4 ps at SS from `scan_in[19]` once the corrected check opens the `cfg_clk` gate (own script; that run's log was lost with the build folder) | route-r4 | 00028b6 |
| top scan shift, 20 chains | pass | SCAN PASS on signoff-r7's netlist, 1,999 shift cycles (own script; its log was lost with the build folder before it landed); signoff-r6's netlist did not compile (a net and a delay cell shared the name `clock_trim_1`) | route-r4c | ecbf32f |
| `core_clk` skew across the hierarchy | 100 ps | 72.0 ps at SS, 63.3 ps at FF, flat (own script) | route-r4 | 00028b6 |
| insertion delay from the top ports, `core_clk` and `lnk_clk` / `cfg_clk` | 595 / 714 ps | 397.6 ps and 144.1 ps / 370.2 ps at SS, flat (own script) | route-r4 | 00028b6 |
| static IR drop per rail at the top | 2% | 1.10% VDD, 1.06% VSS (estimate: typical-only macro views) | signoff-r7 | ecbf32f |
| CI (`.ci/run`, clean clone, empty HOME) | pass | ci: 10 passed, 0 failed (15 minutes, beside a flow run) | ci | e7b6bc6 |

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
4 to 6 cores, and 15 minutes on commits 86a37bb, b290bdf and e7b6bc6 while sharing
the machine with a flow run; it ends with `ci: 10 passed, 0 failed`.

`make signoff` rebuilds every level from the committed files to GDS, runs
`signoff run` whole at both levels (the partition's beside the top's flow,
at 4 jobs) and then the project's own checks. From a
clean checkout of commit 870bde4 on 8 flow threads, beside a second flow
run, the layouts took 233 minutes, both sign-off runs another 65 and the
own checks 37: 335 minutes in all (run release-r1). The rebuilt databases
gave the same sign-off figures as the runs made stage by stage.

Other targets: `make place-hsm_layer place-bonaire_hsm` (the flow by stage),
`make model` (protocol models), `make own-checks` and
`make own-checks-selftest` (the project's own measurements and their failing
demonstrations).
`make handoff` builds the hand-off views of both levels under `build/handoff`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The protocol models need the Debian package `rumur`.
