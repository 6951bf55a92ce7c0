# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor into
road-tagged hits for the track fitter. It is built in ASAP7 at a 1.12224 GHz
core clock, with 16 memory macros.

![bonaire_hsm as routed in route-r5c: the four partitions (green) along the south edge, the hit-store macros above them and the request and result FIFO columns at the west and east edges (orange), standard cells (blue) in the channels](runs/bonaire_hsm_final.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`) and the integration notes
(`doc/integration.rst`).

## Status

The design is not signed off as a whole: release 1.0 has not been made, and
no clean `make signoff` has run since commit 870bde4. The partition
`hsm_layer` is signed off (SIGNOFF PASS in runs signoff-r6, signoff-r8 and
signoff-r10; signoff-r8 and signoff-r10 on a database rebuilt from an empty
build folder at commit 86a37bb, which repeats signoff-r6 to the last digit).

The top `bonaire_hsm` was rebuilt from an empty build folder (run route-r5):
every stage up to the routed repair repeated route-r4, and closing passes
followed (`flow/scripts/close.tcl`, one mode and one corner a session on a
new extraction): two clock trims, slew at FF, setup at SS and hold at every
corner in mission mode, hold at every corner in shift mode with the clock
gates that `scan_en` holds opened. Sign-off after those nine passes
(signoff-r9) passed every hold path and the slew that signoff-r7 had failed,
and missed setup at SS by 3.7 ps on two paths from `scan_in` through the
shift passes' hold buffers. Two more mission passes at SS, run by hand with
the flow's recipe (closes 10 and 11, route-r5b), repaired those and the
partitions' chain heads, and sign-off of that database gave **SIGNOFF PASS**
(signoff-r11). The own flat timing then found shift hold at SS 7.5 ps short
on `scan_in[18]`, whose hold buffers close 10 had all moved to SLVT; two of
them went back to RVT by a threshold-voltage swap stage with no routing
(`flow/scripts/vt_swap.tcl`, route-r5c).

On route-r5c, sign-off gives **SIGNOFF PASS** at `bonaire_hsm` (signoff-r12,
29 checks; setup +11.5 ps and hold +4.3 ps over both modes and three
corners, 48 minutes at 9 jobs), with the partition signed off again from
this checkout (signoff-r10). The project's own checks pass 12 of 13: flat
timing in both modes at SS and FF, skew across the hierarchy and insertion,
the scan shift through all 20 chains, the four-state reset check and the
cell mix at both levels. The skew schedule misses at one pin: result FIFO 2
is 19.4 ps off plan against 15 (see Open). These are the first top
databases that sign-off passes; they were built stage by stage, with closes
10 to 12 by hand, not by one `make signoff` from a clean checkout, so the
design is not released.

The flow is faster with the same results: clock arrivals are brought up to
date only as far as the pin being measured in the schedule's tap choice and
the clock trims, and the flow reads the constraints with the register-mean
reference measured once a clock; each was shown to give byte-identical
databases or the same figures on route-r5's databases. The `make signoff`
recipe now shares the cores out and runs the own checks on the flow's final
files beside the top's sign-off (sign-off's export equals those files byte
for byte on both levels); it has not yet been run.

RTL: the freeze at commit 0e45a3d was reopened once, for the request port's
capture flops and the first group after a core reset (commit fc6a8e4,
findings Q1 to Q3 in the review table), on signoff-r5's hold report and
bench-r1's miss. The partition's RTL is unchanged since the freeze.

Die outlines, as built:

| level | die (um) | area (um2) | goal | run |
|---|---|---|---|---|
| `hsm_layer` | 85.86 x 57.24 (fixed) | 4,914.6 | 4,865 to 4,915 | signoff-r6 |
| `bonaire_hsm` | 378.00 x 144.45 | 54,602.1 | at most 54,603 | route-r5c |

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
- `core_clk` skew across the hierarchy, flat: 72.0 ps at SS and 64.3 ps at FF
  against 100, and insertion within 595 / 714 ps (own `clock_skew`,
  route-r5c).
- Hold-buffer area and SLVT share at both levels (own `cell_mix`,
  route-r5c).
- The top's hold in both modes at every corner, the `scan_in[19]` path
  among them, and its slew (sign-off, signoff-r9, signoff-r11 and
  signoff-r12).
- The top's scan shift through all 20 chains (own `scan_shift`, SCAN PASS,
  1,999 shift cycles) and flat timing in both modes at SS and FF (own
  `flat_timing`), route-r5c.
- The top signed off in every mode and corner on a database built stage by
  stage (signoff-r11 on route-r5b, signoff-r12 on route-r5c).
Open:
- The chain heads' shift margin: the shift passes ask the heads of the
  `core_clk` chains for 150 ps more hold than the top's constraints, because
  flat timing counts the scan ports from a partition's link register, which
  lies 181.7 ps before the top's reference at SS; the difference is not the
  same at each corner, and one margin for all three left `scan_in[18]`
  slow enough at SS to miss mission setup (signoff-r9) and, once a mission
  pass had moved its hold buffers to SLVT, fast enough to miss flat shift
  hold (route-r5b). route-r5c was mended by two swaps by hand; the flow is
  to take the margin per corner from the measured difference, and its last
  mission pass is to size without moving a whole path to SLVT.
- Skew schedule, flat at SS: result FIFO 2 at 19.4 ps off plan against 15;
  the other 17 scheduled pins within 13.6 ps (own `clock_skew`, route-r5c;
  39.4 ps at request FIFO 0 in route-r4, 45.7 ps in route-r3). The pin is
  late and its tap is too late: the trims can only size the buffers between
  them (close 2 left it at +14.2 ps in the flow's view, which reads these
  pins about 5 ps earlier than flat timing). Three attempts so far: the
  trim on the routed database (route-r4), two closing trims on new
  extractions (route-r5).
- The flow's view of a port path counts from a reference register 12.4 ps
  later than sign-off's, because the flow reads the constraints before the
  parasitics (the register-mean reference is chosen when they are read):
  its setup on port paths is pessimistic and its hold optimistic by that
  much (close 10: -16.1 ps against sign-off's -3.7).
- The flow repairs port budgets in two-corner sessions, whose reference
  register for the port delays sits 60 ps off the register mean at SS: it put
  905 hold buffers on the 132 request-port bits and reads the port paths'
  setup 60 ps short (route-r4). Sign-off, one corner at a time, passes them.
- `make signoff` has been run from a clean checkout only at commit 870bde4
  (run release-r1), before the closing passes, and release 1.0 is not made.
  With this round's speed-ups (same results) and the stage times of route-r5,
  the whole run is estimated at about 5.5 to 6 hours (partition about 80
  minutes at 14 threads, the top's flow about 225 at 11, then the top's
  sign-off about 40 beside the own checks), which leaves too little of an
  eight-hour run for its records; the closing passes, each of which routes
  the whole top again (about 9 minutes), are where it has to be shortened
  further. route-r5's closes 10 and 11 were run by hand: the committed flow
  has one more mission pass at SS after the shift passes (10 passes), with
  the chain heads' setup margin in each mission pass at SS, so the next
  build differs from route-r5 from close 4 on; route-r5c's two swaps
  (`flow/eco/bonaire_hsm_route-r5c.tsv`) name instances of that database and
  are no stage of the flow.
- Sign-off's power figure rose from 123.9 mW (signoff-r9) to 135.8 mW
  (signoff-r11 and signoff-r12). Traced from the three reports: every
  figure but the macros' is equal to the last digit, and the macros' rose
  by 11.95 mW, four times the partition's own 2.9865 mW (signoff-r10).
  signoff-r9 ran while the partition's run folder held the run from a
  scratch worktree, and counted no power for the four partitions;
  135.8 mW is the figure with them.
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
| sign-off, `hsm_layer` | SIGNOFF PASS | SIGNOFF PASS, and with `--release`; again on the database rebuilt from an empty build folder, twice | signoff-r6, signoff-r8, signoff-r10 | e974ade, 00028b6, 86a37bb, c6b8370 |
| setup slack, `hsm_layer`, every mode and corner | 0 | +8.1 ps (func, SS) | signoff-r6, signoff-r8 | e974ade, 86a37bb |
| hold slack, `hsm_layer`, every mode and corner | 0 | +4.8 ps (shift, FF); +7.7 ps in func | signoff-r6, signoff-r8 | e974ade, 86a37bb |
| `core_clk` insertion inside `hsm_layer` | plan 250 ps | 121.4 ps at SS, skew 32.5 ps | signoff-r3 | 7c5fae1 |
| hold-buffer area, `hsm_layer` | 8% | 171.0 um2, 5.66% of 3,022.5 um2 (own script) | signoff-r3, signoff-r8 | 7c5fae1, 86a37bb |
| SLVT share, `hsm_layer` | 32% | 10.15% (own script) | signoff-r3, signoff-r8 | 7c5fae1, 86a37bb |
| static IR drop inside `hsm_layer` | 1% | 0.24% (VDD), 0.22% (VSS) | signoff-r6 | e974ade |
| partition outline (goal 4,865 to 4,915 um2) | fixed, 58% | 85.86 x 57.24 um (4,914.6 um2); 58% at the floorplan, 66.0% routed | signoff-r6 | e974ade |
| partition cells at synthesis | planned 18,000 (22,000 first plan) | 17,922 at depth 8 | signoff-r6 | e974ade |
| partition scan shift, four chains | pass | 832, 832, 832 and 901 flops pass (own script) | route-r4, signoff-r8, route-r5c | 00028b6, 86a37bb, 6f23d87 |
| top's own cells at synthesis | planned 27,000 (13,000 first plan); ceiling 26,000 | 28,380 | route-r4 | 00028b6 |
| sign-off, `bonaire_hsm` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, on databases built stage by stage with closing passes by hand (no clean `make signoff` yet) | signoff-r11, signoff-r12 | databases 1c4ee08 (route-r5b) and 6f23d87 (route-r5c), runs at c6b8370 and 6f23d87 |
| setup slack, `bonaire_hsm`, every mode and corner | 0 | +11.5 ps (func SS); -3.7 ps in signoff-r9, before closes 10 and 11 | signoff-r11, signoff-r12 | c6b8370, 6f23d87 |
| hold slack, `bonaire_hsm`, every mode and corner | 0 | +4.3 ps (func and shift FF); +26.3 / +16.9 ps at SS / TT; `scan_in[19]` closed (-16.5 ps in signoff-r7) | signoff-r9, signoff-r11, signoff-r12 | 135c582, c6b8370, 6f23d87 |
| clock slew at register clock pins, top | 60 ps | 48.4 ps (83.8 ps at TT in signoff-r5) | signoff-r11, signoff-r12 | c6b8370, 6f23d87 |
| max slew, top | 0.32 ns | met at every corner (0.378 ns at FF on `net9301` in signoff-r7, split among 4 buffers by the closing electrical pass) | signoff-r9, signoff-r11, signoff-r12 | 135c582, c6b8370, 6f23d87 |
| hold-buffer area, top, routed | 10% | 287.0 um2, 5.63% of 5,096.8 um2 (own script) | route-r5c | 6f23d87 |
| SLVT share, top, routed | 32% | 10.87% (own script) | route-r5c | 6f23d87 |
| scheduled clock pins against plan, top | 15 ps at SS | flat: 19.4 ps at SS (result FIFO 2 +19.4, the other 17 within 13.6), 37.7 ps at FF reported (own script); flow, SS, second closing trim: every pin within 14.2 ps; 39.4 ps flat in route-r4 | route-r5c | 6f23d87 |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048; the first group after a core reset 1,046 to 1,047 | signoff-r6 | e974ade |
| request to first result, idle layer | no longer than before the capture stage (13 cycles) | 12 cycles | signoff-r6 | e974ade |
| mutants caught, all / control (top) | 85% / 70% | 29 of 30 / 19 of 20 | mutants-r3 | e974ade |
| mutants caught, all / control (partition) | 85% / 70% | 30 of 30 / 19 of 20 | mutants-r3 | e974ade |
| setup and hold at the top, flat timing | no violation | func setup +8.2 ps and hold +26.3 ps at SS, hold +4.3 ps at FF; shift hold +8.6 ps at SS and +9.4 ps at FF (own script); -7.5 ps at SS on route-r5b | route-r5c | 6f23d87 |
| top scan shift, 20 chains | pass | SCAN PASS, 1,999 shift cycles (own script) | route-r5b, route-r5c | 1c4ee08, 6f23d87 |
| `core_clk` skew across the hierarchy | 100 ps | 72.0 ps at SS, 64.3 ps at FF, flat (own script) | route-r5c | 6f23d87 |
| insertion delay from the top ports, `core_clk` and `lnk_clk` / `cfg_clk` | 595 / 714 ps | 396.9 ps and 144.1 ps / 353.1 ps at SS, flat (own script) | route-r5c | 6f23d87 |
| static IR drop per rail at the top | 2% | 1.10% on the worse rail (estimate: typical-only macro views) | signoff-r11, signoff-r12 | c6b8370, 6f23d87 |
| CI (`.ci/run`, clean clone, empty HOME) | pass | ci: 10 passed, 0 failed (17 minutes beside a sign-off run on 6f23d87, 14 minutes on c3f0630) | ci | e7b6bc6, 6f23d87, c3f0630 |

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

`make signoff` rebuilds every level from the committed files to GDS and runs
`signoff run` whole at both levels and the project's own checks: the
partition's flow at 14 threads beside the top's synthesis, the top's flow at
11 beside the partition's sign-off (4 jobs), then the top's sign-off (11
jobs) beside the own checks on the flow's final files, which are compared
with sign-off's export afterwards (`scripts/same_inputs.sh`). This recipe
has not been run yet. The previous recipe, run from a clean checkout of
commit 870bde4 on 8 flow threads beside a second flow run, took 233 minutes
for the layouts, another 65 for both sign-off runs and 37 for the own
checks: 335 minutes in all (run release-r1). The rebuilt databases
gave the same sign-off figures as the runs made stage by stage.

Other targets: `make place-hsm_layer place-bonaire_hsm` (the flow by stage),
`make model` (protocol models), `make own-checks` and
`make own-checks-selftest` (the project's own measurements and their failing
demonstrations; `OWN_SOURCE=flow` reads the flow's final netlists and
extraction instead of sign-off's export, `OWN_JOBS` runs that many checks at
once).
`make handoff` builds the hand-off views of both levels under `build/handoff`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The protocol models need the Debian package `rumur`.
