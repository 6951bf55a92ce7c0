# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor into
road-tagged hits for the track fitter. It is built in ASAP7 at a 1.12224 GHz
core clock, with 16 memory macros.

![bonaire_hsm as routed in release-r3: the four partitions (green) along the south edge, the hit-store macros above them and the request and result FIFO columns at the west and east edges (orange), standard cells (blue) in the channels](runs/bonaire_hsm_final.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`) and the integration notes
(`doc/integration.rst`).

## Status

**Release 1.2 is not built yet.** Its top outline is in place: each edge's
four FIFOs stand as a block of two columns by two rows inside the hit-store
band, layer 0's and layer 3's hit stores move 12.096 um inward (finding A1),
and the die is 378.00 x 117.99 um, 44,600 um2 against the new goal of at
most 45,400 um2 (54,602 um2 in release 1.1). The floorplan rules are checked
on the plan in CI and on the placed database. The skew schedule plans each
FF offset from its pin's own branch ratio (finding A2), the result FIFOs are
planned early (finding A3), and the trims measure each pin at its late
arrival and size its chain for SS and FF together. Development runs on that
outline, with the partition and the top's synthesis of release 1.1:

- route-r8 (commits 1ec483c to 68d8729): no overflow at the global route,
  setup there within 0.3 ps of release-r3's, 0 routing violations, and
  sign-off's `drc`, `lvs`, `routing`, `electrical` and 20 other checks
  passed; it failed setup at func SS (-3.6 ps, a request queue 2 path that
  crosses the tree's two halves), static IR drop (2.43% VDD, 2.49% VSS at
  the inner FIFO columns, against 2%) and clock slew (78.0 ps at TT on one
  leaf spread over 92 um, against 60). The schedule missed at result FIFOs
  2 and 3, the hit stores of layers 0 and 3 and `cfg_clk_out` at SS (the
  `cfg_clk` gate and `cfg_clk_out` are within 7 ps at FF now).
- Fixes since, each from route-r8's reports: M9 straps at 10.8 um over
  every FIFO column (60e8bee); setup repaired from under 10 ps to 15 ps
  from the routed repair on (68d8729); a second closing trim and the
  partitions' registers counted at their measured insertion (b575703);
  swapped pins' nets routed again (f268b6a).
- route-r10 (commit ad4ab4e, from the power grid): IR drop met (1.17% VDD,
  1.07% VSS, sign-off's `ir` on its second closing trim's database) and the
  long clock leaf split in the routed trim. Setup at func SS did not
  converge: after the two closing trims and the shift passes it read
  -15.0 ps, and each mission pass at SS, repairing mostly by pin swaps on
  the request queue 2 paths, read worse once its changes were routed
  (-23.7 ps after the first); its final report reads -14.6 ps at func SS, with
  hold met (+10.0 ps at FF). The skew schedule met at FF (every pin within
  7.5 ps) and missed at SS at two pins (hit store 3, 25.6 ps; result FIFO 3,
  21.2 ps). Its record is runs/route-r10.rst.

The release run (`make signoff SIGNOFF_FLAGS=--release; make handoff` from a
clean checkout) has not been started: it takes about 170 minutes, and it
waits on a top that meets setup, IR drop and clock slew. Until then
release 1.1 below is the signed-off design; it stays buildable from its own
commit, as does release 1.0.

Release build release-r3: `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit fe6ac46, with an empty build folder and the lock
beside it, rebuilt both levels to GDS and gave **SIGNOFF PASS** at `hsm_layer` (28 checks) and at `bonaire_hsm` (30
checks) under the release bars, `lock` judged at both, in every mode and
corner (161 minutes in all, beside other runs); `make handoff`
then built every view of both levels in 11 minutes, with the tree clean
in its manifest (runs/release-r3.rst). The partition's
figures repeat release-r2's exactly. The project's own checks pass 11 of 13.
The misses are the skew schedule at both corners: request FIFO 3 lands
15.7 ps off plan at SS, and the `cfg_clk` gate and `cfg_clk_out` 18.1 and
17.7 ps off at FF, against 15 ps (see Open and `signoff/pending`).

**Release 1.1 is commit fe6ac46**, built by release-r3 and rebuilt from a
clean checkout with `make signoff SIGNOFF_FLAGS=--release; make handoff`.
Its state: signed off by the sign-off command at both levels in every mode and
corner, with every own check met but the skew schedule at three pins
(request FIFO 3 at SS, the `cfg_clk` gate and `cfg_clk_out` at FF), which
stays open. Release 1.0 stays commit 722e701 (release-r2), which is
rebuilt the same way from its own checkout.

Release 1.1 changes only the top's flow after its clock tree, the skew
schedule's plan and its check, and the final report:
- The routed repair's mission pass runs one corner a session (SS, then FF),
  and the clock trims read the routed database, with the extraction read
  before the constraints, as the closing passes and sign-off read it. The
  trims, the routed repair and the closing passes share one
  legalise-and-reroute step (`flow/scripts/reroute.tcl`), with the retry on
  `DRT-1231` and the stop on routing violations.
- The trims aim every scheduled pin at zero error against the flat register
  mean, the partitions' registers counted from their mean insertion at SS
  (121.4 ps, `flow/scripts/partition_clock.tcl`), and where sizing cannot
  reach the plan they move the chain to another tree net within 30 um on the
  routed extraction. Taps chosen on the global route's view were tried and
  dropped, because that view put the pins from 23 ps earlier to 20 ps later
  than routing did (route-r7). Result FIFO 2, the release-r2 miss, is now
  at +5.4 ps at SS, and `cfg_clk_out` is met at SS without delay cells.
- The schedule has a plan at FF, 0.6 times each SS offset, rounded
  (`offset_ff_ps` of `constraints/skew_schedule.tsv`), and the own
  `clock_skew` check judges every scheduled pin within 15 ps at SS and at
  FF. It fails once on offsets moved at FF and once on a schedule that
  departs from the rule (`make own-checks-selftest`: 9 of 9 bad inputs
  refused on route-r7's files). While the schedule misses at both corners,
  the two moved-offset cases would fail even if the bad input did nothing.
- The final stage's report is written in sign-off's view, one mode and one
  corner a session (`flow/scripts/final_report.tcl`,
  `build/<level>/reports/final_summary.txt`): setup +1.6 ps at func SS and
  hold +7.4 ps at FF on the release database, the same slacks as sign-off (release-r2's final report, two corners with the constraints read before any extraction, read -15.6 and -138.0 ps).
- The flow draws its pictures under `build/<level>/pictures/`, and only
  `make pictures` copies them into `runs/`.
- The mission-mode closing pass at TT is left out (it found nothing in
  release-r2 or route-r7). In release-r3 the second trim, slew at FF and the last mission pass
  at SS changed nothing either, and the flow after the release (commit
  dcb496f) leaves them out: 7 closing passes where release-r2 ran 11. They
  took 3.2 of release-r3's 50 minutes of closing passes, and the database is
  the same without them.

RTL: the freeze at commit 0e45a3d was reopened once, for the request port's
capture flops and the first group after a core reset (commit fc6a8e4,
findings Q1 to Q3 in the review table), on signoff-r5's hold report and
bench-r1's miss. The partition's RTL is unchanged since the freeze.

Die outlines, as built:

| level | die (um) | area (um2) | goal | run |
|---|---|---|---|---|
| `hsm_layer` | 85.86 x 57.24 (fixed) | 4,914.6 | 4,865 to 4,915 | release-r3 |
| `bonaire_hsm` | 378.00 x 144.45 | 54,602.1 | at most 54,603 (release 1.1's lock) | release-r3 |
| `bonaire_hsm`, release 1.2's outline | 378.00 x 117.99 | 44,600.2 | at most 45,400 | route-r8 (not signed off) |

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
  trimmed on the routed extraction against the flat register mean
  (`flow/scripts/clock_trim.tcl`), with chains moved to another tree net
  where sizing cannot reach; after the trims every pin was within 11.7 ps of
  its offset in the flow's view (release-r3).
- The top's repair sessions in sign-off's view: the routed repair and the
  trims one corner a session with the extraction read before the
  constraints, one legalise-and-reroute step for all of them, and a final
  report that reads sign-off's slacks (+1.599 ps setup, +7.419 ps hold,
  release-r3).
- The flow writes no committed file: pictures go to `build/<level>/pictures/`
  and `make pictures` copies them into `runs/`.
- `make handoff` builds every view of both levels, with a manifest; on the
  final route-r4 and partition databases every hand-off SDC, read with the
  hand-off files alone, gives the project SDC's worst slack at each level,
  mode and corner (commit ecbf32f).
- `core_clk` skew across the hierarchy, flat: 73.5 ps at SS and 79.8 ps at FF
  against 100, and insertion within 595 / 714 ps (own `clock_skew`,
  release-r3).
- Hold-buffer area and SLVT share at both levels (own `cell_mix`,
  release-r3).
- The top's hold in both modes at every corner, the `scan_in[19]` path
  among them, and its slew (sign-off, signoff-r9, signoff-r11 and
  signoff-r12).
- The top's scan shift through all 20 chains (own `scan_shift`, SCAN PASS,
  1,999 shift cycles) and flat timing in both modes at SS and FF (own
  `flat_timing`), release-r3.
- The top signed off in every mode and corner on a database built stage by
  stage (signoff-r11 on route-r5b, signoff-r12 on route-r5c, signoff-r13
  on route-r6), and from a clean checkout by `make signoff` with the
  release bars (release-r2, commit 722e701; release-r3, commit fe6ac46,
  with `lock` judged at both levels).
- `make signoff` and `make handoff` from a clean checkout (release-r2):
  both levels SIGNOFF PASS, every view built, own checks 12 of 13.
- Sign-off's power figure: 135.8 mW at the top with the four partitions
  counted (signoff-r11 to signoff-r13, release-r2). signoff-r9's 123.9 mW
  ran while the partition's run folder held a run from a scratch worktree
  and counted no power for the partitions; every other figure of the three
  reports agrees to the last digit.
Open:
- Release 1.2 (the new outline): not built from a clean checkout yet, so
  the lock's die-area goal of 45,400 um2 is met only on development runs.
  Setup at func SS on that outline is the blocking item: the request queue 2
  paths (`group_tag` to `read_pointer`, `req_ready`) are launched in the
  clock tree's east half and captured in its west half, about 60 ps apart,
  over a long haul, and the closing repairs' pin swaps lose more than they
  gain once routed. Next: closing repairs by sizing and Vt only, and the
  path's registers or the tree's halves brought together; then the
  release run, which must also re-record `runs/signoff.csv`.
- `signoff/pending` lists each miss of the current head with its figure:
  `bonaire_hsm:slack` (-14.6 ps, route-r10), `bonaire_hsm:clocks` (78.0 ps,
  route-r8), `bonaire_hsm:record` (the new outline's figures, not yet
  recorded) and the own `clock_skew` row.
- The A1 and A2 review rows name route-r8's figures; their release figures
  are still to come.
- Skew schedule on release 1.2's outline: route-r10 misses at SS at two
  pins (hit store 3's first buffer 25.6 ps, result FIFO 3 21.2 ps), every pin
  within 7.5 ps at FF; the fifth attempt, in `signoff/pending`.
- Clock slew on release 1.2's outline: route-r8's long leaf (78.0 ps at TT)
  is split by the routed trim since ad4ab4e; sign-off's `clocks` check has
  not been run on route-r10, nor has sign-off whole, since its setup misses.
- Release 1.1 (release-r3) ran routed repairs whose pin swaps may have left
  wires on the old pins, since until f268b6a the reroute step counted only
  cells that changed master or place (route-r8 found it; release-r3 swapped
  pins on 37 cells in its routed repair and 7 in a closing pass, alongside
  800 and 133 nets routed again). Sign-off's `lvs` and `drc` passed on it
  (`rebuilt` was not applicable); whether every swapped pin's nets were among those routed
  again was not checked.
- Skew schedule (release 1.1), flat: request FIFO 3 at 15.7 ps off plan at SS, and the
  `cfg_clk` gate and `cfg_clk_out` at 18.1 and 17.7 ps off the 0.6 rule's
  plan at FF, against 15 ps; every other pin within 12.4 ps at SS and 11.3 ps
  at FF (own `clock_skew`, release-r3). At SS the trims stop at +9.1 ps in
  their own view, because sizes move that chain in steps of about 30 ps and
  no tree net within 30 um does better, and they measure each pin between
  its early and late arrival where the check takes the late one. At FF the
  `cfg_clk` branch scales 0.71 times from SS to its registers and 0.55 times
  to the port, and the trims size at SS alone. Four attempts: the routed
  trim (route-r4), closing trims on new extractions (route-r5 on), taps on
  the global route (route-r7, dropped) and trims against the flat mean that
  move chains on the routed extraction (route-r7, release-r3). Open in
  `signoff/pending`.
- The partition's routed repair keeps its two-corner session with the
  constraints read before the parasitics, in which its release was built,
  so that its figures repeat; only the top's repair sessions moved to
  sign-off's view.
- Partition mutant 105 and top mutants 5 and 106 survive; each changes only
  what the interface leaves free at a link reset (run mutants-r3).
- The partition's synthesis report still compares against the first plan
  of 22,000 cells, since changing its settings rebuilds the signed-off
  partition.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off, `hsm_layer` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 passed, `lock` judged, from a clean checkout (also release-r2) | release-r3 | fe6ac46 |
| setup slack, `hsm_layer`, every mode and corner | 0 | +8.1 ps (func, SS) | release-r3 | fe6ac46 |
| hold slack, `hsm_layer`, every mode and corner | 0 | +4.8 ps (shift, FF); +7.7 ps in func | release-r3 | fe6ac46 |
| `core_clk` insertion inside `hsm_layer` | plan 250 ps | 121.4 ps mean at SS (flow/scripts/partition_clock.tcl; sign-off's 121.4 ps in release-r2) | release-r3 | fe6ac46 |
| hold-buffer area, `hsm_layer` | 8% | 171.0 um2, 5.66% of 3,022.5 um2 (own script) | release-r3 | fe6ac46 |
| SLVT share, `hsm_layer` | 32% | 10.15% (own script) | release-r3 | fe6ac46 |
| static IR drop inside `hsm_layer` | 1% | 0.24% | release-r3 | fe6ac46 |
| partition outline (goal 4,865 to 4,915 um2) | fixed, 58% | 85.86 x 57.24 um (4,914.6 um2); 66.0% routed | release-r3 | fe6ac46 |
| partition cells at synthesis | planned 18,000 (22,000 first plan) | 17,922 at depth 8 | release-r3 | fe6ac46 |
| partition scan shift, four chains | pass | SCAN PASS, 3,397 flops, 1,157 shift cycles (own script) | release-r3 | fe6ac46 |
| top's own cells at synthesis | locked plan 26,000; sign-off's `size` allows 1.5 times (39,000) | 28,380 (`size` passed) | release-r3 | fe6ac46 |
| sign-off, `bonaire_hsm` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 passed, `lock` and `record` judged, from a clean checkout | release-r3 | fe6ac46 |
| setup slack, `bonaire_hsm`, every mode and corner | 0 | +1.6 ps (func SS); the final stage's report reads the same | release-r3 | fe6ac46 |
| hold slack, `bonaire_hsm`, every mode and corner | 0 | +7.4 ps (func and shift FF); +26.0 / +16.4 ps at SS / TT | release-r3 | fe6ac46 |
| clock slew at register clock pins, top | 60 ps | 48.4 ps at TT | release-r3 | fe6ac46 |
| max slew, top | 0.32 ns | 0.276 ns at SS, met at every corner | release-r3 | fe6ac46 |
| hold-buffer area, top, routed | 10% | 258.5 um2, 5.10% of 5,067.6 um2 (own script) | release-r3 | fe6ac46 |
| SLVT share, top, routed | 32% | 10.08% (own script) | release-r3 | fe6ac46 |
| scheduled clock pins against plan, top | 15 ps at SS and at FF (FF plan 0.6 times SS) | **missed**: flat 15.7 ps at SS (request FIFO 3; the other 17 within 12.4 ps), 18.1 ps at FF (`cfg_clk` gate; `cfg_clk_out` 17.7 ps; the other 16 within 11.3 ps) (own script) | release-r3 | fe6ac46 |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048 | release-r3 | fe6ac46 |
| request to first result, idle layer | no longer than before the capture stage (13 cycles) | 12 cycles | signoff-r6 | e974ade |
| mutants caught, all / control (top) | 85% / 70% | 29 of 30 / 19 of 20 | mutants-r3 | e974ade |
| mutants caught, all / control (partition) | 85% / 70% | 30 of 30 / 19 of 20 | mutants-r3 | e974ade |
| setup and hold at the top, flat timing | no violation | func setup +8.1 ps and hold +26.0 ps at SS, hold +7.4 ps at FF; shift hold +16.4 ps at SS and +9.4 ps at FF (own script) | release-r3 | fe6ac46 |
| top scan shift, 20 chains | pass | SCAN PASS, 18,988 flops, 1,999 shift cycles (own script) | release-r3 | fe6ac46 |
| `core_clk` skew across the hierarchy | 100 ps | 73.5 ps at SS, 79.8 ps at FF, flat (own script) | release-r3 | fe6ac46 |
| insertion delay from the top ports, `core_clk` and `lnk_clk` / `cfg_clk` | 595 / 714 ps | 406.4 ps and 144.1 ps / 340.4 ps at SS, flat (own script) | release-r3 | fe6ac46 |
| static IR drop per rail at the top | 2% | 1.14% (VDD), 1.06% (VSS) (estimate: typical-only macro views) | release-r3 | fe6ac46 |
| top die area, release 1.2 | at most 45,400 um2 | 44,600.2 um2 (378.00 x 117.99 um), not signed off | route-r8 | 1ec483c |
| static IR drop per rail at the top, release 1.2's outline | 2% | route-r8 missed: 2.43% (VDD), 2.49% (VSS) at the inner FIFO columns (estimate); met with M9 at 10.8 um: 1.17% (VDD), 1.07% (VSS) on route-r10's second closing trim (estimate; sign-off's `ir` alone) | route-r8, route-r10 | 68d8729, ad4ab4e |
| setup slack, top, release 1.2's outline | 0 | **missed**: -3.6 ps on route-r8 (func SS); route-r10 did not converge: -14.6 ps in its final report (sign-off's view of timing; hold met, +10.0 ps at FF) | route-r8, route-r10 | 68d8729, ad4ab4e |
| clock slew, top, release 1.2's outline | 60 ps | **missed** on route-r8: 78.0 ps at TT (one leaf 92 um long); that leaf is split by the routed trim in route-r10, not yet measured by sign-off | route-r8 | 68d8729 |
| scheduled clock pins, release 1.2's outline | 15 ps at SS and FF (FF offsets from each branch's ratio) | **missed** at SS: hit store 3's first buffer 25.6 ps, result FIFO 3 21.2 ps, the other 16 within 15 ps; FF: all 18 within 7.5 ps (own script, flow's files) | route-r10 | ad4ab4e |
| four-state reset check | pass | XCHECK PASS (own script) | release-r3 | fe6ac46 |
| hand-off views, both levels | every view | built in 11 minutes, tree clean in the manifest; 12 of 12 hand-off SDC checks equal the project SDC's slack | release-r3 | fe6ac46 |
| CI (`.ci/run`, clean clone, empty HOME) | pass | ci: 12 passed, 0 failed, about 11 minutes on an idle machine (14 minutes on 4241e18 beside a layout run) | ci | 6d6c47b |

Figures at the top rest on the macros'
typical-only view with a 10% derate, so they are estimates.

## Test command

    bash .ci/run        # runs: make ci

`make ci` runs the sign-off command's lock, design and testbench checks and
its mutants at both levels, the reference model's tests, the flow of
`hsm_layer` through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the floorplan and scan target check and its failing demonstration,
the top's floorplan rules on its plan (`check-top-plan`: die area, the FIFO
blocks' arrangement and orientations, the outer channel, the gap of finding
A1, the port rows) and their failing demonstration (layer 0's hit stores at
release 1.1's place, `tests/cases/top_plan_a1_gap.tcl`),
`signoff run --early` on the placed partition and the synthesized top, and
the four-state reset check. It took about 11 minutes in a clean clone of
commit 6d6c47b with an empty HOME (14 minutes on 4241e18 beside a layout
run); it ends with `ci: 12 passed, 0 failed`.

`make signoff` rebuilds every level from the committed files to GDS and runs
`signoff run` whole at both levels and the project's own checks: the
partition's flow at 14 threads beside the top's synthesis, the top's flow to
its clock tree at 11 beside the partition's sign-off (4 jobs), the rest of the
top's flow at 15, then the top's sign-off (11 jobs) beside the own checks on
the flow's final files, which are compared with sign-off's export afterwards
(`scripts/same_inputs.sh`). `SIGNOFF_FLAGS=--release` applies the release
bars. From a clean checkout of commit fe6ac46 it took 161 minutes on
this machine, with the layouts built after 139 (run release-r3, beside other
runs). It ends with status 1 while the skew schedule misses, so the release
build is rebuilt with

    make signoff SIGNOFF_FLAGS=--release; make handoff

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
