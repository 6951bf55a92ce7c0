# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor into
road-tagged hits for the track fitter. It is built in ASAP7 at a 1.12224 GHz
core clock, with 16 memory macros.

![bonaire_hsm as routed in release-r6 (release 1.2; the picture is byte for byte release-r4's): the four partitions (green) along the south edge, the hit-store macros above them, and at each edge the four FIFOs as a block of two columns by two rows in the hit-store band (orange); standard cells (blue) in the rows between](runs/bonaire_hsm_final.png)

![release 1.3's ECO in development run eco-r5: the 327 new cells (red) beside the AXI4-Lite registers at north center, where release 1.2's placement put the counters, over the partitions (green) and the macros (orange)](runs/bonaire_hsm_eco1_cells.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`) and the integration notes
(`doc/integration.rst`).

## Status

**Release 1.3 is built and signed off in development, not yet released.**
It lets a full-strobe write clear each of the top's 16 core-side counters
(`EVENTS_k`, `HITS_LOST_k`, `CUTS_k`, `TAG_ERRORS_k`), answered OKAY, and
reads `ID` as 0x48534D02 (interface specification, AXI4-Lite registers). It
is made as a functional ECO on release 1.2's routed top: `rtl/`, `tb/`,
`constraints/` and release 1.2's flow are unchanged, the RTL, testbench and
case-generator changes are patches in `eco/` that `make` applies to copies
under `build/bonaire_hsm_eco1/src`, and the ECO stage (`flow/eco1.mk`, the
specification's section on the release 1.3 engineering change) starts from
release 1.2's final top database. Its sign-off configuration is
`signoff/bonaire_hsm_eco1.toml` (name `bonaire_hsm-eco1`), with a `[frozen]`
table and the ECO's goals written before the run. Development run eco-r5
(flow of commit 08b4849, on a copy of release-r6's build folder, record
runs/eco-r1.rst) gives:
- **SIGNOFF PASS at `bonaire_hsm-eco1`, 30 passed** (without the release
  bars), with `frozen` passing: ports, pins, pin order, outline, placement
  and clock tree unchanged but for the 5 new registers' clock taps, M8 and M9
  untouched. 327 cells added, 0 removed, resized or moved, 695 nets routed
  again, against goals of at most 367, 0, 0, 0 and 750. `equiv` proves the
  final netlist against the patched RTL's synthesis.
- Setup +0.656 ps (func SS, a result queue's event counter behind its clear
  gate) and hold +8.98 ps; power 135.86 mW and IR drop 1.17% / 1.23%
  (estimates).
- Own checks 10 of 11 on the ECO database (`own-checks-eco1`): flat timing
  in both modes at SS and FF, scan shift through 20 chains with chain 19 at
  178 flops, the reset X-check on the patched RTL, cell mix and routed wires
  against pins pass, and the skew schedule misses at SS by release 1.2's
  same two pins (pending). The 47 registers of the useful-skew pass are
  within 6.8 ps of their offsets. Their failing demonstrations
  (`own-checks-selftest-eco1`) were all refused on the ECO's files: 15 of
  15, and the swapped pin pair of `pin-wires-selftest`.

The release run of 1.3 (`make signoff SIGNOFF_FLAGS=--release; make handoff
handoff-eco1` from a clean checkout with an empty build folder, beside the
lock) has not been made; it is estimated at 160 minutes, over the time left
in this session.

**Release 1.2 is commit 7f356bb**, rebuilt from an empty build folder and
signed off under the release bars at both levels by run release-r6. The
rebuild command is

    make signoff SIGNOFF_FLAGS=--release; make handoff

from a clean checkout of that commit with an empty build folder and the lock
beside it. release-r6 ran it in 120 + 7 minutes: **SIGNOFF PASS at
`hsm_layer` (28 passed) and `bonaire_hsm` (30 passed)**, `lock` and `record`
judged at both; both levels' final netlists and DEFs are byte for byte
release-r4's, and the partition's are release-r3's; `make handoff` built
every view of both levels in 7 minutes, its manifest records 7f356bb with
the tree clean, and 12 of 12 hand-off SDC checks give the project SDC's
slack. 7f356bb has the flow, constraints, settings and recorded figures of
451745f, and adds documents and the own checks' failing demonstrations.
Earlier runs of release 1.2:
- release-r4: `make signoff SIGNOFF_FLAGS=--release` on commit c0eacf0 from
  an empty build folder. `bonaire_hsm` failed `record` alone: the committed
  power figure (123.9 mW) came from a development sign-off that counted no
  power for the partitions, and the release read 135.85 mW. Sign-off wrote
  the figure again (`--only power --record`, 135.849 mW) in 451745f.
- release-r5: the rebuild command in a clean clone of 451745f on a copy of
  release-r4's build folder: SIGNOFF PASS at both levels, hand-off built.

The project's own checks pass 12 of 13; the miss is the skew schedule at SS
(hit store 3's first buffer 25.5 ps and result FIFO 3 21.0 ps late, against
15 ps), in `signoff/pending` with its five attempts. Their 13 failing
demonstrations were all refused on release-r6's files. The records are
runs/release-r4.rst (release-r4 to release-r6, with a table against
release-r3), runs/route-r11.rst and runs/pinwires-r1.rst.

Release 1.2 changes only the top's floorplan, its skew schedule's plan and
its closing passes; the RTL and the partition are release 1.1's.
- Outline: each edge's four FIFOs stand as a block of two columns by two
  rows inside the hit-store band, and layer 0's and layer 3's hit stores
  move 12.096 um inward (finding A1): the die is 378.00 x 117.99 um,
  44,600 um2, against 54,602 um2 in release 1.1 and the goal of at most
  45,400. The rows above the partitions are 33.4% filled with standard
  cells (release 1.1: 20.2%, `scripts/rows_above.tcl`). M9 straps at
  10.8 um keep the static drop under 2% beside four FIFOs together. The
  floorplan rules are checked on the plan in CI (`check-top-plan`, with a
  refused demonstration) and on the placed database.
- Skew schedule: each FF offset follows its pin's own branch ratio (the
  `cfg_clk` gate -89 ps, `cfg_clk_out` -13 ps, finding A2), the result FIFOs
  are planned early (-20 / -12 ps, finding A3), and the trims measure each
  pin at its late arrival and size its chain for SS and FF together, with a
  second closing trim; long clock leaves are split.
- Useful skew at the registers: a closing pass clocks later, behind one or
  two buffers of their own, the registers that miss 15 ps of setup at SS
  where their output paths and their hold leave room
  (`flow/scripts/useful_skew.tcl`). On the new outline the worst path,
  request queue 2's group tag to its read pointer, was launched by a leaf
  about 80 ps after the one that captures it, and the mission passes'
  sizing and pin swaps did not converge (route-r10: -14.6 ps). With 22 skew
  buffers the top has 15.2 ps of setup to spare (route-r11, release-r4).

Die outlines, as built:

| level | die (um) | area (um2) | goal | run |
|---|---|---|---|---|
| `hsm_layer` | 85.86 x 57.24 (fixed) | 4,914.6 | 4,865 to 4,915 | release-r6 |
| `bonaire_hsm` | 378.00 x 117.99 | 44,600.2 | at most 45,400 | release-r6 |
| `bonaire_hsm`, release 1.1 | 378.00 x 144.45 | 54,602.1 | at most 54,603 (release 1.1's lock) | release-r3 |

**Release 1.1 is commit fe6ac46** (run release-r3) and **release 1.0 is
commit 722e701** (run release-r2). Each is rebuilt the same way from a
clean checkout of its own commit. Release 1.1 is signed off at both levels
and misses the skew schedule at three pins (request FIFO 3 at SS, the
`cfg_clk` gate and `cfg_clk_out` at FF).

RTL: the freeze at commit 0e45a3d was reopened once, for the request port's
capture flops and the first group after a core reset (commit fc6a8e4,
findings Q1 to Q3 in the review table), on signoff-r5's hold report and
bench-r1's miss. The partition's RTL is unchanged since the freeze.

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
- Both levels through clock tree, routing, GDS and their views, signed off
  in every mode and corner under the release bars, with `lock` and `record`
  judged, rebuilt from an empty build folder (release-r6).
- Release 1.2's outline within its goal, with the floorplan rules of the
  review's findings A1 to A4 checked in CI and on the placed database.
- Setup and hold of the top in both modes at every corner, by sign-off and
  flat (own `flat_timing`), and its clock slew, static IR drop, hold-buffer
  area and SLVT share (release-r4, release-r6).
- `core_clk` skew across the hierarchy, flat: 66.8 ps at SS and 59.6 ps at
  FF against 100 for the unscheduled registers, and insertion within
  595 / 714 ps (own `clock_skew` on release-r6's files). The 47 registers
  that the useful-skew pass clocks later are scheduled registers, each with
  its offset, path and reason in `flow/skew_registers.tsv` and
  `doc/skew_schedule.rst` (finding G1), within 6.8 ps (SS) and 0.0 ps (FF)
  of their offsets; counted with them the skew is 98.0 and 70.3 ps.
- The top's scan shift through all 20 chains (own `scan_shift`, SCAN PASS,
  1,999 shift cycles) and the four-state reset check (XCHECK PASS),
  release-r4, release-r6.
- The own checks' failing demonstrations: `make own-checks-selftest`
  refused all 15 bad inputs on release-r6's files, the two new ones for the
  scheduled registers among them (release-r6's own run refused its 13, and
  so did route-r11's files, which are the same), among them a register taken 300 ps late (skew and
  insertion) and every buffer counted as a hold buffer.
- Routed wires against pins: on the final databases of release 1.1
  (release-r3) and release 1.2 (release-r4, release-r6), every signal net's
  wire reaches all of its pins and covers no pin of another net, at both
  levels (`scripts/pin_wires.py`, `make -f scripts/checks.mk pin-wires`,
  run pinwires-r1; 38,821 top nets in release 1.1). So release 1.1's pin
  swaps, made before f268b6a, were routed again. Its failing demonstration
  (`pin-wires-selftest`, two inputs of one NAND2 swapped without routing)
  is refused.
- Constraints for `func` and `shift` at both levels. `cfg_clk_out` is a
  generated clock at its port in both modes, which sign-off accepts.
- The top's repair sessions in sign-off's view: the routed repair, the trims
  and the closing passes one corner a session with the extraction read
  before the constraints, one legalise-and-reroute step for all of them
  (which routes a swapped pin's nets again since f268b6a), and a final
  report that reads sign-off's slacks (+15.221 ps setup, +10.013 ps hold,
  release-r4).
- The flow writes no committed file: pictures go to `build/<level>/pictures/`
  and `make pictures` copies them into `runs/`.

Open:
- Skew schedule on release 1.2's outline, flat: at SS hit store 3's first
  buffer 25.5 ps and result FIFO 3 21.0 ps late against 15 ps, the other 16
  pins within 12.8 ps; at FF all 18 within 7.5 ps (own `clock_skew`,
  release-r4 and release-r6). Five attempts, listed in `signoff/pending`.
- The useful-skew pass does not bound the clock arrival it gives: the
  latest `core_clk` register at SS is now a tag error flag behind two skew
  buffers (436.1 ps), and the skew rose from route-r10's 66.8 ps to 98.0 ps,
  2 ps inside the limit. A bound at the tree's latest register is the next
  change to the pass.
- The partition's routed repair keeps its two-corner session with the
  constraints read before the parasitics, in which its release was built,
  so that its figures repeat; only the top's repair sessions moved to
  sign-off's view.
- Partition mutant 105 and top mutants 5 and 106 survive; each changes only
  what the interface leaves free at a link reset (run mutants-r3).
- The partition's synthesis report still compares against the first plan
  of 22,000 cells, since changing its settings rebuilds the signed-off
  partition.
- Release 1.3's release run (above). Its setup margin at SS is 0.656 ps at
  `events[47]`. The only input of its frozen driver at which the clear gate
  provably can stand (B of its AOI21, as an OR with the inverted clear) has
  less than the 25 ps more slack that a move asks, so the gate stays at the
  register. A move tried at another input (eco-r4) passed the patterns and
  failed `equiv`; moves now need an exhaustive check on the gate. The ECO's wires run beside the `core_clk` root
  nets near the north center and raise their extracted capacitance by 22% to
  60%, and the `core_clk` insertion by 8.6 ps at SS (eco-r3, eco-r5); keeping new
  wires off the clock roots was not tried.
- OpenROAD's `repair_timing` and `repair_design` stopped with a
  segmentation fault on the extracted ECO database with the frozen cells
  held don't-touch, so the ECO sizes its new cells with a script of its own.
- The hand-off Liberty views are not reproducible: `write_timing_model`
  orders the arcs differently from run to run, and the `cfg_clk_out`
  falling-edge arc's cell rise at SS reads -441.9 ps in release-r6's file
  and +655,928 ps in a later run. Left as it is, since a fix changes release
  1.2's views.
- Mutants of the ECO's RTL under the release draw: 29 of 30 and 19 of 20
  (survivors 5 and 106, release 1.2's own). A second draw (`--seed 2`,
  outside CI) reaches only 13 of 20 control mutants, all survivors in
  release 1.2's logic; no test was added for them.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off, `hsm_layer` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 passed, `lock` and `record` judged, from a clean checkout with an empty build folder; netlist and DEF equal release-r3's | release-r6 | 7f356bb |
| setup slack, `hsm_layer`, every mode and corner | 0 | +8.1 ps (func, SS) | release-r6 | 7f356bb |
| hold slack, `hsm_layer`, every mode and corner | 0 | +4.8 ps (shift, FF); +7.7 ps in func | release-r6 | 7f356bb |
| `core_clk` insertion inside `hsm_layer` | plan 250 ps | 121.4 ps mean at SS (flow/scripts/partition_clock.tcl) | release-r6 | 7f356bb |
| hold-buffer area, `hsm_layer` | 8% | 171.0 um2, 5.66% of 3,022.5 um2 (own script) | release-r6 | 7f356bb |
| SLVT share, `hsm_layer` | 32% | 10.15% (own script) | release-r6 | 7f356bb |
| static IR drop inside `hsm_layer` | 1% | 0.24% | release-r6 | 7f356bb |
| partition outline (goal 4,865 to 4,915 um2) | fixed, 58% | 85.86 x 57.24 um (4,914.6 um2); 66.0% routed | release-r6 | 7f356bb |
| partition cells at synthesis | planned 18,000 (22,000 first plan) | 17,922 at depth 8 | release-r6 | 7f356bb |
| partition scan shift, four chains | pass | SCAN PASS, 3,397 flops, 1,157 shift cycles (own script) | release-r6 | 7f356bb |
| top's own cells at synthesis | locked plan 26,000; sign-off's `size` allows 1.5 times (39,000) | 28,380 (`size` passed) | release-r6 | 7f356bb |
| sign-off, `bonaire_hsm` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 passed, `lock` and `record` judged, from a clean checkout with an empty build folder (release-r4 on c0eacf0 failed only `record`, on a power figure then re-recorded) | release-r6 | 7f356bb |
| top die area | at most 45,400 um2 | 44,600.2 um2 (378.00 x 117.99 um) | release-r6 | 7f356bb |
| setup slack, `bonaire_hsm`, every mode and corner | 0 | +15.2 ps (func SS); the final stage's report reads the same | release-r6 | 7f356bb |
| hold slack, `bonaire_hsm`, every mode and corner | 0 | +10.0 ps (func and shift FF); +24.6 / +17.5 ps at SS / TT | release-r6 | 7f356bb |
| clock slew at register clock pins, top | 60 ps | 46.0 ps at TT | release-r6 | 7f356bb |
| max slew, top | 0.32 ns | 0.283 ns at SS, met at every corner | release-r6 | 7f356bb |
| hold-buffer area, top, routed | 10% | 208.0 um2, 4.16% of 5,000.4 um2 (own script) | release-r6 | 7f356bb |
| SLVT share, top, routed | 32% | 11.07% (own script) | release-r6 | 7f356bb |
| scheduled clock pins against plan, top | 15 ps at SS and at FF (FF offsets from each branch's ratio) | **missed** at SS: hit store 3's first buffer 25.5 ps, result FIFO 3 21.0 ps, the other 16 within 12.8 ps; FF: all 18 within 7.5 ps (own script) | release-r6 | 7f356bb |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048 | release-r6 | 7f356bb |
| request to first result, idle layer | no longer than before the capture stage (13 cycles) | 12 cycles | signoff-r6 | e974ade |
| mutants caught, all / control (top) | 85% / 70% | 29 of 30 / 19 of 20 | mutants-r3 | e974ade |
| mutants caught, all / control (partition) | 85% / 70% | 30 of 30 / 19 of 20 | mutants-r3 | e974ade |
| setup and hold at the top, flat timing | no violation | func setup +8.1 ps and hold +24.6 ps at SS, hold +7.7 ps at FF; shift hold +24.6 ps at SS and +9.4 ps at FF (own script) | release-r6 | 7f356bb |
| top scan shift, 20 chains | pass | SCAN PASS, 18,988 flops, 1,999 shift cycles (own script) | release-r6 | 7f356bb |
| `core_clk` skew across the hierarchy | 100 ps | unscheduled registers 66.8 ps at SS, 59.6 ps at FF, flat, the 47 scheduled registers within 6.8 / 0.0 ps of their offsets (98.0 / 70.3 ps counted with them); own script of d8032a2 on release-r6's files | release-r6, skewreg-r1 | 7f356bb, d8032a2 |
| insertion delay from the top ports, `core_clk` and `lnk_clk` / `cfg_clk` | 595 / 714 ps | 436.1 ps and 144.0 ps / 385.5 ps at SS, flat (own script) | release-r6 | 7f356bb |
| static IR drop per rail at the top | 2% | 1.17% (VDD), 1.23% (VSS) (estimate: typical-only macro views) | release-r6 | 7f356bb |
| four-state reset check | pass | XCHECK PASS (own script) | release-r6 | 7f356bb |
| hand-off views, both levels | every view | built in 7 minutes, tree clean in the manifest; 12 of 12 hand-off SDC checks equal the project SDC's slack | release-r6 | 7f356bb |
| sign-off, `bonaire_hsm-eco1` (release 1.3) | SIGNOFF PASS under `--release` | SIGNOFF PASS, 30 passed, without the release bars, on a copy of release-r6's build folder; the release run is not made | eco-r5 | 08b4849 |
| ECO frozen comparison against release 1.2's final top | ports, pins, pin order, outline, placement, clock tree, M8, M9 | 9 of 9 unchanged, the 5 new sinks of the `cfg_clk` tree excepted by name | eco-r5 | 08b4849 |
| ECO cells added / removed / resized / moved | goals at most 367 / 0 / 0 / 0 | 327 / 0 / 0 / 0 | eco-r5 | 08b4849 |
| ECO nets routed again | goal at most 750 | 695 | eco-r5 | 08b4849 |
| setup / hold slack, `bonaire_hsm-eco1`, every mode and corner | 0 | +0.656 ps (func SS) / +8.98 ps | eco-r5 | 08b4849 |
| own checks on the ECO database | pass | 10 of 11; the skew schedule misses at SS by release 1.2's two pins (pending); chain 19 at 178 flops, SCAN PASS | eco-r5 | 08b4849 |
| CI (`.ci/run`, clean clone, empty HOME) | pass | ci: 16 passed, 0 failed, 755 s on 7c62746 and 900 s on 8828fd4 (with the ECO's checks); ci: 12 passed, 0 failed: 425 s on 7f356bb (release 1.2), 432 s on 474e1dc | ci | 7c62746, 8828fd4, 7f356bb |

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
the four-state reset check. For release 1.3 it also makes the patched
sources (`eco-sources`) and runs the ECO configuration's lock, design and
testbench checks, its mutants and its coverage on the patched RTL. It took
15 minutes in a clean clone of commit 8828fd4 with an empty HOME (900 s;
release 1.2's steps alone took 7 minutes, 432 s on 474e1dc); it ends with
`ci: 16 passed, 0 failed`. `signoff run --early` on the ECO's synthesized
netlist is not in CI; it takes about 25 s once the ECO is synthesized, and
the synthesis needs the patched sources and about a minute more.

`make signoff` rebuilds every level from the committed files to GDS and runs
`signoff run` whole at both levels and on release 1.3's ECO, and the
project's own checks: the partition's flow at 14 threads beside the top's
synthesis, the top's flow to its clock tree at 11 beside the partition's
sign-off (4 jobs), the rest of the top's flow at 15, the ECO stage at 15,
then the top's and the ECO's sign-off (6 jobs each) beside the own checks on
the flow's final files of both, which are compared with sign-off's export
afterwards (`scripts/same_inputs.sh`). This recipe, with the ECO, has not been
run whole yet. `SIGNOFF_FLAGS=--release` applies the release
bars. From a clean checkout of commit 7f356bb with an empty build folder it
took 120 minutes on this machine, with the layouts built after 108 (run
release-r6; 130 and 117 for c0eacf0 in release-r4). It ends with a
non-zero status (2 in release-r6) while the skew schedule misses, so the
release build is rebuilt with

    make signoff SIGNOFF_FLAGS=--release; make handoff

Other targets: `make place-hsm_layer place-bonaire_hsm` (the flow by stage),
`make model` (protocol models), `make own-checks` and
`make own-checks-selftest` (the project's own measurements and their failing
demonstrations; `OWN_SOURCE=flow` reads the flow's final netlists and
extraction instead of sign-off's export, `OWN_JOBS` runs that many checks at
once).
`make -f scripts/checks.mk pin-wires` checks each level's routed wires
against its pins on the final databases, and `pin-wires-selftest` shows it
failing on one swapped pin pair.
`make handoff` builds the hand-off views of both levels under `build/handoff`,
and `make handoff-eco1` release 1.3's under `build/handoff_eco1`, the top's
from the ECO database. `make final-bonaire_hsm_eco1` builds the ECO alone,
`make bench-eco1 mutants-eco1 coverage-eco1` check its RTL, and
`make -f scripts/checks.mk own-checks-eco1` runs the own checks on it.
The flow draws its layout pictures in `build/<level>/pictures/`, and
`make pictures` copies them into `runs/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The protocol models need the Debian package `rumur`.
