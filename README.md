# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor into
road-tagged hits for the track fitter. It is built in ASAP7 at a 1.12224 GHz
core clock, with 16 memory macros.

![bonaire_hsm as routed in route-r6: the four partitions (green) along the south edge, the hit-store macros above them and the request and result FIFO columns at the west and east edges (orange), standard cells (blue) in the channels](runs/bonaire_hsm_final.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`) and the integration notes
(`doc/integration.rst`).

## Status

Release build release-r2: `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit 722e701, with an empty build folder, rebuilt both
levels from the committed files to GDS in 123 minutes and gave **SIGNOFF
PASS** at `hsm_layer` (27 checks) and at `bonaire_hsm` (29 checks) under the
release bars, every mode and corner (140 minutes in all); `make handoff`
then built every view of both levels in 9 minutes (runs/release-r2.rst).
The project's own checks on those databases pass 12 of 13. The one miss is
the skew schedule: result FIFO 2 lands 19.5 ps off its offset at SS against
15 ps, after three attempts (see Open and `signoff/pending`).

**Release 1.0 is commit 722e701**, built by release-r2 and rebuilt from a
clean checkout with `make signoff SIGNOFF_FLAGS=--release && make handoff`.
Its state: signed off by the sign-off command at both levels in every mode
and corner, with every own check met but the skew schedule at one pin
(result FIFO 2, 19.5 ps off plan against 15), which stays open.

The top's closing passes (`flow/scripts/close.tcl`, one mode and one corner
a session on a new extraction) now ask the heads of the `core_clk` scan
chains for 210, 45 and 40 ps more hold at SS, TT and FF, taken from the early
clock arrival at the flat reference (`scripts/reference_offset.tcl`), and
repeat the shift pass at SS on the routing of the first. In release-r2 that
second pass found the chain heads 4.3 ps short once the first pass's buffers
were routed and mended them: flat shift hold at SS is +19.0 ps, where
route-r6 read -19.0 ps. The closing passes read the parasitics before the
constraints, so their port reference is sign-off's (their setup +11.7 ps and
hold +4.3 ps equal sign-off's).

RTL: the freeze at commit 0e45a3d was reopened once, for the request port's
capture flops and the first group after a core reset (commit fc6a8e4,
findings Q1 to Q3 in the review table), on signoff-r5's hold report and
bench-r1's miss. The partition's RTL is unchanged since the freeze.

Die outlines, as built:

| level | die (um) | area (um2) | goal | run |
|---|---|---|---|---|
| `hsm_layer` | 85.86 x 57.24 (fixed) | 4,914.6 | 4,865 to 4,915 | release-r2 |
| `bonaire_hsm` | 378.00 x 144.45 | 54,602.1 | at most 54,603 | release-r2 |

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
  stage (signoff-r11 on route-r5b, signoff-r12 on route-r5c, signoff-r13
  on route-r6), and from a clean checkout by `make signoff` with the
  release bars (release-r2, commit 722e701).
- `make signoff` and `make handoff` from a clean checkout (release-r2):
  both levels SIGNOFF PASS, every view built, own checks 12 of 13.
- Sign-off's power figure: 135.8 mW at the top with the four partitions
  counted (signoff-r11 to signoff-r13, release-r2). signoff-r9's 123.9 mW
  ran while the partition's run folder held a run from a scratch worktree
  and counted no power for the partitions; every other figure of the three
  reports agrees to the last digit.
Open:
- Skew schedule, flat at SS: result FIFO 2 at 19.5 ps off plan against 15;
  the other 17 scheduled pins within 13.6 ps (own `clock_skew`, release-r2;
  19.4 ps in route-r5c, 39.4 ps at request FIFO 0 in route-r4, 45.7 ps in
  route-r3). The pin is late and its tap is too late: the trims can only
  size the buffers between them. Three attempts: the trim on the routed
  database (route-r4), two closing trims on new extractions (route-r5 and
  every build since). Open in `signoff/pending`; release 1.0 waits on it.
- The routed repair's mission pass (`eco.tcl`) and the routed trim
  (`clock_trim.tcl`) still read the constraints before the parasitics and
  in a two-corner session, so their port paths count from another reference
  register than sign-off's; the closing passes after them read sign-off's.
  The final stage's own report (two corners, constraints before any
  extraction) reads setup -15.6 ps and hold -138.0 ps on the database that
  sign-off passes at +11.7 / +4.3 ps; it is no sign-off view. Both keep
  their own copies of the legalise-and-reroute step, without the closing
  passes' retry on `DRT-1231` and their stop on routing violations.
- Partition mutant 105 and top mutants 5 and 106 survive; each changes only
  what the interface leaves free at a link reset (run mutants-r3).
- The top's own cell count (27,053 at synthesis of the frozen RTL, 28,380
  with the capture stage) stands above its locked synthesis ceiling of
  26,000, which is twice the first estimate; the specification's planned
  split is corrected from the run (section Levels). The top's synthesis
  report compares against the corrected 27,000; the partition's still
  against the first plan of 22,000, since changing its settings rebuilds
  the signed-off partition.
- The flow's route stage rewrites `runs/bonaire_hsm_route.png` in the
  checkout, so the hand-off manifest marks the tree as changed.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off, `hsm_layer` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 27 passed, from a clean checkout (also signoff-r6, signoff-r8, signoff-r10) | release-r2 | 722e701 |
| setup slack, `hsm_layer`, every mode and corner | 0 | +8.1 ps (func, SS) | release-r2 | 722e701 |
| hold slack, `hsm_layer`, every mode and corner | 0 | +4.8 ps (shift, FF); +7.7 ps in func | release-r2 | 722e701 |
| `core_clk` insertion inside `hsm_layer` | plan 250 ps | 121.4 ps at SS, skew 32.5 ps (sign-off's figures) | release-r2 | 722e701 |
| hold-buffer area, `hsm_layer` | 8% | 171.0 um2, 5.66% of 3,022.5 um2 (own script) | release-r2 | 722e701 |
| SLVT share, `hsm_layer` | 32% | 10.15% (own script) | release-r2 | 722e701 |
| static IR drop inside `hsm_layer` | 1% | 0.24% | release-r2 | 722e701 |
| partition outline (goal 4,865 to 4,915 um2) | fixed, 58% | 85.86 x 57.24 um (4,914.6 um2); 66.0% routed | release-r2 | 722e701 |
| partition cells at synthesis | planned 18,000 (22,000 first plan) | 17,922 at depth 8 | release-r2 | 722e701 |
| partition scan shift, four chains | pass | SCAN PASS, 3,397 flops, 1,157 shift cycles (own script) | release-r2 | 722e701 |
| top's own cells at synthesis | planned 27,000 (13,000 first plan); ceiling 26,000 | 28,380 | release-r2 | 722e701 |
| sign-off, `bonaire_hsm` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 passed, from a clean checkout (also signoff-r11 to signoff-r13 on databases built stage by stage) | release-r2 | 722e701 |
| setup slack, `bonaire_hsm`, every mode and corner | 0 | +11.7 ps (func SS) | release-r2 | 722e701 |
| hold slack, `bonaire_hsm`, every mode and corner | 0 | +4.3 ps (func and shift FF); +26.3 / +16.9 ps at SS / TT | release-r2 | 722e701 |
| clock slew at register clock pins, top | 60 ps | 48.4 ps at TT | release-r2 | 722e701 |
| max slew, top | 0.32 ns | 0.276 ns at SS, met at every corner | release-r2 | 722e701 |
| hold-buffer area, top, routed | 10% | 282.4 um2, 5.54% of 5,092.2 um2 (own script) | release-r2 | 722e701 |
| SLVT share, top, routed | 32% | 10.84% (own script) | release-r2 | 722e701 |
| scheduled clock pins against plan, top | 15 ps at SS | **missed**: flat 19.5 ps at SS (result FIFO 2; the other 17 within 13.6 ps), 37.6 ps at FF reported (own script) | release-r2 | 722e701 |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048 | release-r2 | 722e701 |
| request to first result, idle layer | no longer than before the capture stage (13 cycles) | 12 cycles | signoff-r6 | e974ade |
| mutants caught, all / control (top) | 85% / 70% | 29 of 30 / 19 of 20 | mutants-r3 | e974ade |
| mutants caught, all / control (partition) | 85% / 70% | 30 of 30 / 19 of 20 | mutants-r3 | e974ade |
| setup and hold at the top, flat timing | no violation | func setup +8.2 ps and hold +26.3 ps at SS, hold +4.3 ps at FF; shift hold +19.0 ps at SS and +9.4 ps at FF (own script) | release-r2 | 722e701 |
| top scan shift, 20 chains | pass | SCAN PASS, 18,988 flops, 1,999 shift cycles (own script) | release-r2 | 722e701 |
| `core_clk` skew across the hierarchy | 100 ps | 72.0 ps at SS, 64.5 ps at FF, flat (own script) | release-r2 | 722e701 |
| insertion delay from the top ports, `core_clk` and `lnk_clk` / `cfg_clk` | 595 / 714 ps | 397.1 ps and 144.1 ps / 353.1 ps at SS, flat (own script) | release-r2 | 722e701 |
| static IR drop per rail at the top | 2% | 1.10% (VDD), 1.06% (VSS) (estimate: typical-only macro views) | release-r2 | 722e701 |
| four-state reset check | pass | XCHECK PASS (own script) | release-r2 | 722e701 |
| hand-off views, both levels | every view | built in 9 minutes; 12 of 12 hand-off SDC checks equal the project SDC's slack | release-r2 | 722e701 |
| CI (`.ci/run`, clean clone, empty HOME) | pass | ci: 10 passed, 0 failed (18 minutes beside the release build) | ci | 722e701 |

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
partition's flow at 14 threads beside the top's synthesis, the top's flow to
its clock tree at 11 beside the partition's sign-off (4 jobs), the rest of the
top's flow at 15, then the top's sign-off (11 jobs) beside the own checks on
the flow's final files, which are compared with sign-off's export afterwards
(`scripts/same_inputs.sh`). `SIGNOFF_FLAGS=--release` applies the release
bars. From a clean checkout of commit 722e701 it took 140 minutes on this
machine, with the layouts built after 123 (run release-r2); it ends with
status 1 while the skew schedule misses. The release build is rebuilt with

    make signoff SIGNOFF_FLAGS=--release && make handoff

Other targets: `make place-hsm_layer place-bonaire_hsm` (the flow by stage),
`make model` (protocol models), `make own-checks` and
`make own-checks-selftest` (the project's own measurements and their failing
demonstrations; `OWN_SOURCE=flow` reads the flow's final netlists and
extraction instead of sign-off's export, `OWN_JOBS` runs that many checks at
once).
`make handoff` builds the hand-off views of both levels under `build/handoff`.
The flow draws its layout pictures in `build/<level>/pictures/`, and
`make pictures` copies them into `runs/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The protocol models need the Debian package `rumur`.
