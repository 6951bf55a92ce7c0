# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor into
road-tagged hits for the track fitter. It is built in ASAP7 at a 1.12224 GHz
core clock, with 16 memory macros.

![bonaire_hsm as routed in release-r9 (the same picture as release-r7 and release-r8): the four partitions along the south edge, the hit-store macros above them, and at each edge the four FIFOs as a block of two columns by two rows in the hit-store band](runs/bonaire_hsm_final.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_models.rst`) and the integration notes
(`doc/integration.rst`).

## Status

**Release 1.3 is signed off: one run, release-r9, gives SIGNOFF PASS at
every level under the release bars, and the project's own checks pass.**
release-r9 ran `make signoff SIGNOFF_FLAGS=--release; make handoff` in a
clean clone of commit 63001db with an empty build folder: 208 minutes to the
end of sign-off and 8 more for the hand-off (record runs/release-r8.rst,
section release-r9):
- **`hsm_layer`: SIGNOFF PASS, 28 passed** (`lock` and `record` judged):
  setup +5.4 ps (func SS), hold +5.8 ps (shift FF), 3,030.3 um2 of cells,
  IR drop 0.20%, power 2.99 mW.
- **`bonaire_hsm`: SIGNOFF PASS, 30 passed** (`lock`, `levels` and
  `record` judged): setup +4.6 ps (func SS), +99.7 / +142.4 ps at TT / FF,
  hold +10.0 ps (FF), 5,363.7 um2 of cells, power 136.73 mW and IR drop
  1.17% (estimates).
- Own checks 14 of 14 on the flow's final files. Flat timing func setup is
  +4.6 ps at SS, at the same endpoint as sign-off's, and every end of the
  scan inputs' paths is an SI pin whose SE is held at 0 (20 of 20). Flat
  hold is +22.0 / +8.1 ps at SS / FF in both modes. The scheduled pins are
  10.5 ps off plan at SS and 12.9 ps at FF, against 15, and the 42
  scheduled registers are within 8.3 / 0.0 ps of their offsets. Scan shift
  of both levels, the reset X-check, the cell mix and the routed wires
  against pins pass. Sign-off's export equals the flow's final files at
  both levels (`scripts/same_inputs.sh`).
- `make handoff` built the views of both levels at 63001db with the tree
  clean, and its 12 SDC checks give the project SDC's slack.
- Both levels' final netlists and DEFs are byte for byte those of
  release-r8 (commit 15db4ae), whose top failed `crossings` alone for want
  of the scan inputs' entry, which 781574a adds.

Since release-r9 the testbench has two more cases, and the RTL, the
constraints and the flow are unchanged (run record bench-r3). The `normal`
run checks that the request queue removes requests under the first stored
hit of the buffer that the join takes next while that buffer fills, and the
`core_reset` run that an overflow flag does not outlive a core reset. Each
catches a one-line fault of the hit store that every run had passed. At
043e3b9 they pass on the RTL at both levels, on the partition's synthesised
and final netlists, where run release-r10 signed the partition off again
(SIGNOFF PASS, 28 passed, with release-r9's figures), and on the top's
synthesised netlist. The top's final netlist has not run them: release-r10
was stopped in the top's seventh closing pass, before its layout was
complete.

Two changes since release-r7, each from one of its misses (run record
release-r8):
- The mission constraints take the scan inputs' setup checks as false
  paths, and keep their delays and hold checks. With `scan_en` held low,
  every scan flop captures D, but the kit's scan flop keeps one SI setup
  check that has no condition on SE. Flat timing shows on both levels'
  netlists that the exception is true, and fails otherwise. release-r7 had
  missed flat func setup by 12.8 ps from `scan_in[15]`, behind the heads
  pass's hold buffers, which are bought at FF.
- A last setup repair after the heads pass (stage `7_6_setup`,
  `flow/scripts/setup_rounds.sh`) runs the mission pass at SS in up to three
  rounds. Each round is measured on the extraction of its input, and the
  best-measured database goes on. release-r7's last closing pass read
  +13.2 ps in its own view and -3.4 ps once routed. In release-r9 the
  rounds measured -3.4, +2.5 and -1.3 ps, and +4.6 ps on the last output,
  which went on.

The closing clock trims run in rounds on their own extraction, as in
release-r7 (run record release-r7, sections on the cause and trim-r1).

Three changes to the top's flow since repair-r5, each from one of its
misses (run record repair-r1, sections repair-r6 and repair-r7):
- Synthesis maps the top's arrays to one flop per element before its
  generic optimisation, so every flop keeps its RTL register's name. The hit
  stores' order queues and the request queues' tag records had become
  memories with words merged into wide ports, and 20 flops had no name, so
  `rtl` found no partner for 232 RTL registers.
- The useful-skew pass clocks a port register at most 30 ps after its
  clock's port-register mean (`close(skew_port_window)`); it had clocked
  result FIFO 1's skid registers 65.4 ps late, which failed `clocks`.
- A heads pass after the closing passes repairs the shift hold at FF once
  more with 140 ps at the heads of the `core_clk` chains, since flat timing's
  reference moved between layouts: repair-r6 signed off but missed flat
  shift hold at FF by 38.3 ps.

What changed since release 1.2, each with a case that fails before and
passes after it (run record bench-r2):
- The join's read-limit prediction no longer discards requests while no
  read is pending, and a discard made on it is final: the end word carries
  the cut flag and `CUTS_k` counts it, also when `READ_LIMIT` rises later
  (interface specification, Shared resources). Before, a lowered, reset or
  raised limit lost results without the cut flag.
- A cut right after a repeat waits for the result credit of the held hit,
  which is sent first. Before, the held hit's result was lost while the
  result port stalled.
- A link unmasked after an event has begun takes part from the next event,
  shows its end until the end marker and drops its words of the open event.
  Before, it stalled the merge or broke its order.
- An event without hits takes a record beside the two hit buffers instead of
  a buffer, so a burst of events skipped by a long link reset is joined with
  its groups, and the next event is stored. A lost event is counted in
  `TAG_ERRORS_k` one cycle after its end marker.
- Each register file's constant pins have a tie cell of their own, placed
  beside the macro (`flow/scripts/ties.tcl`, fanout 46 for the write mask,
  14 for the tied data pins), where one TIEHIx1 held all 368 write-mask pins
  across the die. The longest tie net is now 14.3 um
  routed on repair-r7 (12.9 um on repair-r5; run record repair-r1).
- Flow: the partition's routed repair leaves out the unbuffer move
  (RSZ-0074, as at the top) and runs a shift pass at SS and FF, and the
  partition's late-link state is a register, equal to the combinational term
  in every cycle (run record repair-r1).

Release 1.3's ECO on release 1.2's routed top is no longer used; its
scripts, patches and configuration stay in the tree outside the build and
CI, and run at commit 40695fb (section Test command). Its development run
eco-r5 gave SIGNOFF PASS at `bonaire_hsm-eco1` without the release bars; its
release run was never made. The integration notes and their generated
tables (`doc/integration_tables.rst`) and the skew schedule
(`doc/skew_schedule.rst`) describe release-r9.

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
15 ps), listed then in `signoff/pending` with its five attempts. Their 13 failing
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
| `hsm_layer` | 85.86 x 57.24 (fixed) | 4,914.6 | 4,865 to 4,915 | release-r6, repair-r5, release-r7, release-r8, release-r9 |
| `bonaire_hsm` | 378.00 x 117.99 | 44,600.2 | at most 45,400 | release-r6, repair-r5, repair-r7, release-r7, release-r8, release-r9 |
| `bonaire_hsm`, release 1.1 | 378.00 x 144.45 | 54,602.1 | at most 54,603 (release 1.1's lock) | release-r3 |

**Release 1.1 is commit fe6ac46** (run release-r3) and **release 1.0 is
commit 722e701** (run release-r2). Each is rebuilt the same way from a
clean checkout of its own commit. Release 1.1 is signed off at both levels
and misses the skew schedule at three pins (request FIFO 3 at SS, the
`cfg_clk` gate and `cfg_clk_out` at FF).

RTL: the freeze at commit 0e45a3d was reopened once, for the request port's
capture flops and the first group after a core reset (commit fc6a8e4,
findings Q1 to Q3 in the review table), on signoff-r5's hold report and
bench-r1's miss, and again for release 1.3's counter clear and the repairs
of the join, the unmask, the hit store and the lost-event count (repair-r5),
which change the partition's `event_check` too.

Closed in release 1.2 (release-r6):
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

Open (`signoff/pending` is empty: no check or target misses on release-r9's files):
- The top's final netlist has not run the two cases of bench-r3; release-r9
  signed it off on the runs before them. On the machine of release-r10 the
  flow runs about 2.2 times slower than in release-r9 (partition built in 58
  minutes, 26 before, and the top's clock tree in 92, 42 before), so one
  `make signoff` would take about 450 minutes there (an estimate from those
  stages).
- The top's last setup margin is thin (+4.6 ps at func SS). The mission
  passes at SS time the nets whose pins they swap or whose cells they resize
  without their new wires, and their own view was 8.4 to 16.8 ps better than
  the routed result in every round of setup-r1, release-r8 and release-r9. The rounds
  choose among measured layouts, but they do not converge.
- Skew schedule, met on release-r7, release-r8 and release-r9 (10.5 / 12.9 ps): partition 3's chain
  alternated between two sets of sizes in the trim rounds of trim-r1, each
  landing 14 to 24 ps off once routed, since the router's layers follow the
  sizes; two pins' SS and FF errors differ by 11 to 20 ps, which sizing
  cannot close; and the pins' targets move with the register mean, which
  the four partition pins move.
- The useful-skew pass bounds only port registers; with its 42 scheduled
  registers the `core_clk` skew is 89.9 ps at SS, inside 100 (release-r9).
- The locked bench cannot check the counter clear's cycle-exact rows (a
  clear and a count on one edge, a read one `cfg_clk_out` cycle before or
  after, back-to-back clears, a clear on the first edge after a core reset,
  a clear withdrawn in `cfg_rst_n`); they are checked loosely or not at all
  (run record bench-r2). They were checked at commit 40695fb by the ECO's
  bench patch.
- Mutants: top 29 of 30 and 19 of 20, partition 30 of 30 and 19 of 20. Top
  survivors 5 and 108 change only what the interface leaves free at a FIFO
  reset; partition survivor 106 cannot be reached at the stated clock rates.
- The Murphi model of the hit store still loses an event without hits that
  finds no buffer (`doc/protocol_models.rst`); it was not changed or run.
- A repeated superstrip sent on all eight links in one link cycle made the
  RTL refuse 16 hits a link where the reference model refuses fewer; seen in
  a trial case while writing the read-limit tests, not investigated, and no
  case in the bench sends it.
- Throughput margins: the workload's 1,048 cycles and the new 512-read case's
  1,041 leave 74 and 81 cycles under 1,122.
- The partition's routed repair keeps its two-corner session with the
  constraints read before the parasitics.
- The hand-off Liberty views are not reproducible (`write_timing_model`
  orders arcs differently from run to run), and the falling-edge
  `cfg_clk_out` arc of the top's SS view reads -441 to -202 ps in
  release-r9's files, where release-r8's read +207 to +446 ps from the same
  layout.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off, `hsm_layer` | SIGNOFF PASS | SIGNOFF PASS, 28 passed, release bars, `lock` and `record` judged | release-r9 | 63001db |
| setup slack, `hsm_layer`, every mode and corner | 0 | +5.4 ps (func SS) | release-r9 | 63001db |
| hold slack, `hsm_layer`, every mode and corner | 0 | +5.8 ps (shift FF); +8.2 ps in func | release-r9 | 63001db |
| `core_clk` insertion inside `hsm_layer` | plan 250 ps | 121.4 ps mean at SS (sign-off's clock arrival) | release-r9 | 63001db |
| hold-buffer area, `hsm_layer` | 8% | 170.3 um2, 5.62% (own script) | release-r9 | 63001db |
| SLVT share, `hsm_layer` | 32% | 8.83% (own script) | release-r9 | 63001db |
| static IR drop inside `hsm_layer` | 1% | 0.20% | release-r9 | 63001db |
| partition outline | fixed, 58% | 85.86 x 57.24 um (4,914.6 um2); 66.2% routed | release-r9 | 63001db |
| partition cells at synthesis | planned 18,000 | 17,974 | release-r9 | 63001db |
| partition scan shift, four chains | pass | SCAN PASS, 3,406 flops, 1,166 shift cycles (own script) | release-r9 | 63001db |
| top's own cells at synthesis | locked plan 26,000; `size` allows 39,000 | 30,685 (`size` passed) | release-r9 | 63001db |
| sign-off, `bonaire_hsm` | SIGNOFF PASS | SIGNOFF PASS, 30 passed, release bars, `lock`, `levels` and `record` judged | release-r9 | 63001db |
| top die area | at most 45,400 um2 | 44,600.2 um2 (378.00 x 117.99 um) | release-r9 | 63001db |
| setup slack, `bonaire_hsm`, every mode and corner | 0 | +4.6 ps (func SS); +99.7 / +142.4 ps at TT / FF | release-r9 | 63001db |
| hold slack, `bonaire_hsm`, every mode and corner | 0 | +10.0 ps (func and shift FF); +28.9 / +16.6 ps at SS / TT | release-r9 | 63001db |
| `core_clk` port skew, top | 44.6 ps | 36.2 ps at SS in func, 36.9 ps for the test clock in shift (sign-off `clocks`) | release-r9 | 63001db |
| clock slew at register clock pins, top | 60 ps | 50.7 ps | release-r9 | 63001db |
| max slew, top | 0.32 ns | `electrical` passed, 13 of 13 | release-r9 | 63001db |
| hold-buffer area, top, routed | 10% | 178.6 um2, 3.33% (own script) | release-r9 | 63001db |
| SLVT share, top, routed | 32% | 12.48% (own script) | release-r9 | 63001db |
| scheduled clock pins against plan, top | 15 ps at SS and FF | 10.5 ps at SS (hit store 1's first buffer), 12.9 ps at FF (hit store 3's second buffer) (own script) | release-r9 | 63001db |
| join occupancy (`bench_event_cycles`) | 1,122 cycles | 1,048 (1,098 at most in `over_envelope`) | release-r9 | 63001db |
| mutants caught, all / control (top) | 85% / 70% | 29 of 30 / 19 of 20 | release-r9 | 63001db |
| mutants caught, all / control (partition) | 85% / 70% | 30 of 30 / 19 of 20 | release-r9 | 63001db |
| line and branch coverage | 100% | 100% / 100% at both levels | release-r9 | 63001db |
| setup and hold at the top, flat timing | no violation | func setup +4.6 ps at SS; func hold +22.0 / +8.1 ps at SS / FF; shift hold +22.0 / +8.1 ps; scan inputs end only at SI pins with SE held at 0, 20 of 20 (own script) | release-r9 | 63001db |
| top scan shift, 20 chains | pass | SCAN PASS, 19,341 flops, 2,103 shift cycles (own script) | release-r9 | 63001db |
| `core_clk` skew across the hierarchy | 100 ps | unscheduled registers 53.7 ps at SS and 56.4 ps at FF; the 42 scheduled registers within 8.3 / 0.0 ps of their offsets (89.9 / 64.7 ps counted with them) | release-r9 | 63001db |
| insertion from the top ports, `core_clk` / `cfg_clk` | 595 / 714 ps | 438.4 / 355.7 ps at SS (own script) | release-r9 | 63001db |
| static IR drop per rail at the top | 2% | 1.17% at worst (estimate: typical-only macro views) | release-r9 | 63001db |
| four-state reset check | pass | XCHECK PASS (own script) | release-r9 | 63001db |
| routed wires against pins, top | pass | PASS, 40,607 nets (own script) | release-r9 | 63001db |
| longest tie net, top | one tie cell a macro | 14.3 um routed, fanout 46 (request FIFO 2 write mask; 13 tie cells); not measured on release-r7, release-r8 or release-r9 | repair-r7 | 8f6db50 |
| CI (`.ci/run`, clean clone, empty HOME) | pass | ci: 12 passed, 0 failed, 794 s on 043e3b9 | ci | 043e3b9 |

The own checks' failing demonstrations on release-r9's files (in a clean
clone of acd921f, whose flow inputs are 63001db's, on release-r9's build):
`make -f scripts/checks.mk own-checks-selftest OWN_SOURCE=flow` refused 16
of 16 at the partition level, and 16 of 16 with `SELFTEST_LEVEL=bonaire_hsm
SELFTEST_CUT_CHAIN=19`, among them flat timing with `scan_en` held high in
mission mode.
`make -f scripts/checks.mk pin-wires-selftest SELFTEST_LEVEL=bonaire_hsm`
refused the swapped pin pair on release-r9's top database.

Figures at the top rest on the macros' typical-only view with a 10%
derate, so they are estimates. Release 1.2's figures (release-r6, 7f356bb)
are in runs/release-r4.rst, and the ECO's (eco-r5) in runs/eco-r1.rst.

## Test command

    bash .ci/run        # runs: make ci

`make ci` runs the sign-off command's lock, design and testbench checks and
its mutants and coverage at both levels, the reference model's tests, the
flow of `hsm_layer` through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the floorplan and scan target check and its failing demonstration,
the top's floorplan rules on its plan (`check-top-plan`: die area, the FIFO
blocks' arrangement and orientations, the outer channel, the gap of finding
A1, the port rows) and their failing demonstration (layer 0's hit stores at
release 1.1's place, `tests/cases/top_plan_a1_gap.tcl`),
`signoff run --early` on the placed partition and the synthesized top, and
the four-state reset check. It took 491 s in a clean clone of commit 4467992
with an empty HOME, and ends with `ci: 12 passed, 0
failed`.

`make signoff` rebuilds every level from the committed files to GDS and runs
`signoff run` whole at both levels, and the project's own checks: the
partition's flow at 14 threads beside the top's synthesis, the top's flow to
its clock tree at 11 beside the partition's sign-off (4 jobs), the rest of the
top's flow at 15, then the top's sign-off (6 jobs) beside the own checks on
the flow's final files, which are compared with sign-off's export afterwards
(`scripts/same_inputs.sh`). `SIGNOFF_FLAGS=--release` applies the release
bars, and `SIGNOFF_FLAGS=--record` writes the sign-off figures into
`runs/signoff.csv`. The command ends with a non-zero status while a
sign-off or an own check misses. A release is rebuilt with

    make signoff SIGNOFF_FLAGS=--release; make handoff

Other targets: `make place-hsm_layer place-bonaire_hsm` (the flow by stage),
`make model` (protocol models), `make own-checks` and
`make own-checks-selftest` (the project's own measurements and their failing
demonstrations; `OWN_SOURCE=flow` reads the flow's final netlists and
extraction instead of sign-off's export, `OWN_JOBS` runs that many checks at
once).
`make -f scripts/checks.mk pin-wires` checks each level's routed wires
against its pins on the final databases, and `pin-wires-selftest` shows it
failing on one swapped pin pair. `make -f scripts/checks.mk skew-registers`
measures the registers behind the useful-skew pass's buffers, whose rows go
into `flow/skew_registers.tsv`.
`make handoff` builds the hand-off views of both levels under `build/handoff`.
The flow draws its layout pictures in `build/<level>/pictures/`, and
`make pictures` copies them into `runs/`.

Release 1.3's ECO on release 1.2's routed top (`eco/`, `flow/eco1.mk`,
`flow/bonaire_hsm_eco1.tcl`, `flow/scripts/eco1_*`,
`signoff/bonaire_hsm_eco1.toml`) is outside the build and CI, since the
layout now carries the counter clear. It runs at commit 40695fb, on release
1.2's build folder: `make final-bonaire_hsm_eco1`, `make bench-eco1
mutants-eco1 coverage-eco1`, `make -f scripts/checks.mk own-checks-eco1` and
`make handoff-eco1`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The protocol models need the Debian package `rumur`.
