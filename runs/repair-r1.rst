repair-r1 to repair-r7: both levels laid out with the repairs
============================================================

The sources carry release 1.3's counter clear in ``rtl/``, the repairs of
the join's read limit, the cut after a repeat, the link unmasked inside an
event and the events without hits in the hit store (run record bench-r2),
and a tie cell for each macro's constant pins. Both levels were laid out
again by the flow's own stages in a clean clone with an empty build folder
under /var/cache, the partition at 14 threads, the top at 11 to its clock
tree and at 15 after it, as ``make signoff`` runs them. Runs that stopped or
missed are listed first.

repair-r1: the partition's routed repair stopped
------------------------------------------------

Commit d4b2af4. After detailed routing the partition read -28.4 ps of setup
at SS, and the routed repair stopped at its first step::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1754/Y' and net 'net1754' at grid (18525, 53295): found route to 2 pins, expected 4

The unbuffer move rebuilds a net's tree from its global route, and the
guides of this placement buffer's net reached two of its four loads. The
top's routed repair had left that move out since its first routed run, for
the same reason, and the partition now does too (dda0539).

repair-r2: the partition missed setup through the unmask logic
--------------------------------------------------------------

Commit dda0539. The routed repair ran and the partition ended at -42.9 ps
of setup at SS and -0.6 ps of shift hold at FF (final report). All five
failing endpoints were counter 25 of ``layer_status``, from the new
``event_begun`` register::

    u_event_check.event_begun$_SDFFE_PP0P_ u_layer_status.counter[25][15]$_SDFF_PN0_ -42.9

``event_begun`` reached every link's late term, and through the eight leaves
the end marker, the mismatch count and the counter's adder, with two
buffers for its fanout. The late state is now a register set from the mask
that the link takes at the same edge, equal to the old combinational term in
every cycle (985bae1), so the end marker waits only on flops as before.

repair-r3: a shift hold miss in the partition
---------------------------------------------

Commit 985bae1. Setup +5.4 ps at SS, and shift hold at FF -0.198 ps on a
write pointer's synchronizer, which the one test clock of shift mode times::

    link[3].u_ingress.pointer_sync[3].u_write_sync.d$_SDFFE_PP0P_ link[3].u_ingress.pointer_sync[3].u_write_sync.meta$_DFF_P_ -0.2

The partition had no routed shift pass. It now runs one at SS and FF
(9f1ad96), which routed 2 nets again and left +5.8 ps.

repair-r4: the top's tag-error counters at placement
----------------------------------------------------

Commit 9f1ad96, on repair-r3's partition with its shift pass. The top's
placement read -123.9 ps at SS, on the four layers' ``TAG_ERRORS_k``
counters alone; the next path had +21.3 ps. The hit store's lost-event
signal, which the counter adds, now comes from the record queue's choice
(whether an event without hits joins the tail record) and from the join's
release. It is registered, so that a lost event is counted one cycle after
its end marker (c3b3e3e).

repair-r5: the layout
---------------------

Commit c3b3e3e, in a clean clone with an empty build folder. The partition
was built first (its routed repair found +5.4 ps at SS and routed nothing
again; the shift pass at FF routed 2 nets again), then the top from
06:40: clock tree at 07:07, routed repair at SS from -27.3 ps (167 nets
routed again) and at FF, eleven closing passes, final at 08:21. The
partition's sign-off ran beside the top's flow, and the top's after it, each
with ``--record``; the own checks ran on the flow's final files, which
``scripts/same_inputs.sh`` found equal to sign-off's export at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - release-r6 (release 1.2)
     - repair-r5
   * - ``hsm_layer`` sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 27 passed (``record`` written)
   * - ``hsm_layer`` setup / hold
     - +8.1 ps (func SS) / +4.8 ps (shift FF)
     - +5.4 ps (func SS) / +5.8 ps (shift FF)
   * - ``hsm_layer`` cell area, IR drop, power
     - 3,022.5 um2, 0.24%, 2.99 mW
     - 3,030.3 um2, 0.20%, 2.99 mW
   * - ``bonaire_hsm`` sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 27 passed, ``rtl`` and ``clocks`` failed (pending)
   * - top cells at synthesis
     - 28,360
     - 30,609
   * - top placed cells, cell area
     - 5,000.4 um2
     - 38,641 cells, 5,332.9 um2, 66.1% of the core
   * - top setup (func SS, TT, FF)
     - +15.2 ps at SS
     - +9.6, +79.4, +117.6 ps
   * - top hold (func SS, TT, FF; shift the same)
     - +24.6, +17.5, +10.0 ps
     - +22.9, +15.1, +10.0 ps
   * - top power, IR drop VDD / VSS (estimates)
     - 135.85 mW, 1.17% / 1.23%
     - 136.83 mW, 1.17% / 1.04%
   * - clock slew at TT, max slew at SS
     - 46.0 ps, 0.283 ns
     - 49.0 ps, 0.285 ns
   * - flat timing, func SS setup / FF hold, shift hold SS / FF
     - +8.1 / +7.7, +24.6 / +9.4 ps
     - +5.4 / +8.1, +22.0 / +8.1 ps
   * - unscheduled ``core_clk`` skew SS / FF, insertion SS
     - 66.8 / 59.6 ps, 436.1 ps
     - 54.3 / 49.5 ps, 431.9 ps
   * - scheduled registers, off their offsets SS / FF
     - 47, 6.8 / 0.0 ps
     - 78, 11.8 / 0.0 ps
   * - scheduled clock pins off plan SS / FF (limit 15)
     - 25.5 / 7.5 ps
     - 20.7 / 8.9 ps
   * - hold buffers, top / partition
     - 208.0 um2 4.16% / 171.0 um2 5.66%
     - 176.5 um2 3.31% / 170.3 um2 5.62%
   * - SLVT share, top / partition
     - 11.07% / 10.15%
     - 12.20% / 8.83%
   * - scan shift, top
     - 18,988 flops, 1,999 cycles
     - 19,361 flops, 2,109 cycles, SCAN PASS
   * - DRC (router violations)
     - 0
     - 0

Own checks: 13 of 14 on the flow's files; the miss is the skew schedule at
SS. The top's sign-off failed two checks, both now pending rows:

- ``clocks``: ``port_skew/func/SS/core_clk: 0.065355 ns (at most 0.044554),
  u_result_queue1.skid_data[15]$_DFFE_PP_/CLK at 0.4002, mean 0.3348; 10 of
  521 port registers over``, and 47.8 ps at TT. The useful-skew pass gave
  result FIFO 1's skid registers, which hold ``run_data``, buffers of their
  own; it does not leave port registers alone.
- ``rtl``: ``2073 of 5592 registers' next states differ from the RTL``, with
  232 RTL registers and 175 netlist flops without a partner. The 175 flops
  have generated names in the synthesized netlist, and the registers that
  depend on them are not proved. ``equiv`` (the final netlist against the
  synthesis) and ``gatesim`` pass. The cause of the lost names was not found
  in this run.

Tie cells: 12 tie cells beside the eight register files (write mask fanout
46, tied data pins fanout 14), and the synthesis tie left with 2 loads. The
longest tie net is request FIFO 1's write mask, 12.9 um routed (pins 5.7 um
apart), measured from the final DEF; release 1.2's one write-mask net ran
across the 378 um die to 368 pins.

The useful-skew pass's report lists a step that kept no buffer (round 2 on
``useful_skew_36``, buffer ``none``); ``scripts/skew_registers.tcl`` now
skips such a step, and its replay then equals the report (78 registers).

repair-r6: the top with its flops named and its port registers bounded
-----------------------------------------------------------------------

Commit 485042b, in a clean clone (/work/run2) with the partition's build
folder and sign-off run of repair-r5 copied beside it: the partition's
synthesis ran again and wrote the same netlist byte for byte, so no later
partition stage ran. Two changes to the top's flow, each from a repair-r5
failure:

- Synthesis maps the top's arrays to one flop per element before its
  generic optimisation (``synth(arrays_as_flops)``). The register
  comparison had found no partner for 232 RTL registers: the hit stores'
  order queues and the request queues' tag records had become memories
  whose words were merged into wide ports (``order_tag[0][15]`` for
  ``order_tag[3][7]``), and 20 flops kept no name. Synthesis now gives
  5,721 flops, all named (repair-r5: 5,741, 20 unnamed), and ``signoff run
  --only rtl`` on the floorplan's netlist passed in 46 s before the layout
  went on (repair-r5's failing ``rtl`` took 1,280 s).
- The useful-skew pass clocks a register on a port path at most 30 ps after
  the mean of its clock's port registers (``close(skew_port_window)``). A
  trial of the bounded pass on repair-r5's input (``7_4_close2``) kept result
  FIFO 1's skid registers inside the bound with smaller buffers.

The flow ran from synthesis at 11 threads: placement -5.8 ps, clock tree
-22.9 ps, global route -48.4 ps after repair (no overflow), routed repair
from -43.3 ps at SS, eleven closing passes (the skew pass placed 21 buffers
for 24 leaf groups, 522 ``core_clk`` port registers with their mean at
345.4 ps in its view), final report setup +10.7 ps and hold +10.0 ps.

``bonaire_hsm``: **SIGNOFF PASS, 29 passed** (``--record``): ``rtl`` 6 of
6 (5,795 registers' clocks proved) and ``clocks`` 13 of 13, ``core_clk``
port skew 29.2 ps at SS against 44.6. Setup +10.7 ps (func SS), hold
+10.0 ps (FF), 5,368.3 um2, power 136.71 mW.

The own checks on the flow's files missed twice. Flat shift hold at FF read
-38.3 ps at ``scan_in[11]`` into layer 2's chain head: the flat reference at
FF was a link register of layer 3 at 79.4 ps, and
``scripts/reference_offset.tcl`` gave a hold margin of 138.5 ps at FF and
52.5 ps at SS, against the closing passes' 40 and 210 ps. The skew check
read the scheduled registers of repair-r5 (``clock path changed``), since
``flow/skew_registers.tsv`` is regenerated from each build.

repair-r7: the heads pass
-------------------------

Commit 8f6db50 adds the heads pass (stage ``7_5_heads``, settings
``flow/bonaire_hsm_heads.tcl``): the shift pass at FF once more, on the last
closing pass's database, with 140 ps at the chain heads. Only that stage and
the final stage ran on repair-r6's build (14 threads): it found 8 endpoints
under the margin (-36.1 ps at worst in its view), inserted 28 hold buffers
and routed 56 nets again. The top's sign-off ran with ``--record`` beside
the own checks on the flow's final files, which ``scripts/same_inputs.sh``
found equal to sign-off's export at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - repair-r5
     - repair-r7
   * - ``bonaire_hsm`` sign-off
     - SIGNOFF FAIL, 27 passed, ``rtl`` and ``clocks`` failed
     - SIGNOFF PASS, 29 passed (``record`` written)
   * - ``hsm_layer`` sign-off
     - SIGNOFF PASS, 27 passed
     - the same layout (repair-r5's run)
   * - top cells at synthesis (sign-off's count), flops
     - 30,609, 5,741
     - 30,685, 5,721
   * - top placed cells, cell area
     - 38,641, 5,332.9 um2
     - 38,854, 5,370.3 um2, 66.2% of the core
   * - top setup (func SS, TT, FF)
     - +9.6, +79.4, +117.6 ps
     - +10.2, +95.3, +139.0 ps
   * - top hold (func SS, TT, FF)
     - +22.9, +15.1, +10.0 ps
     - +26.3, +16.2, +10.0 ps
   * - ``core_clk`` port skew SS / TT / FF (limit 44.6)
     - 65.4 / 47.8 / 37.6 ps
     - 29.2 / 20.5 / 15.5 ps
   * - register comparison (``rtl``)
     - 2,073 of 5,592 next states not proved
     - 6 of 6 items passed
   * - top power, IR drop VDD / VSS (estimates)
     - 136.83 mW, 1.17% / 1.04%
     - 136.71 mW, 1.17% / 1.04%
   * - clock slew at TT, max slew at SS
     - 49.0 ps, 0.285 ns
     - 50.7 ps, 0.299 ns
   * - flat timing, func SS setup / FF hold, shift hold SS / FF
     - +5.4 / +8.1, +22.0 / +8.1 ps
     - +4.5 / +8.1, +22.0 / +4.7 ps (repair-r6: shift FF -38.3 ps)
   * - unscheduled ``core_clk`` skew SS / FF, insertion SS
     - 54.3 / 49.5 ps, 431.9 ps
     - 65.7 / 44.1 ps, 432.6 ps
   * - scheduled registers, off their offsets SS / FF
     - 78, 11.8 / 0.0 ps
     - 52, 10.0 / 0.0 ps
   * - scheduled clock pins off plan SS / FF (limit 15)
     - 20.7 / 8.9 ps
     - 38.1 / 17.5 ps
   * - hold buffers, top
     - 176.5 um2, 3.31%
     - 185.1 um2, 3.45%
   * - SLVT share, top
     - 12.20%
     - 12.44%
   * - scan shift, top
     - 19,361 flops, 2,109 cycles
     - 19,341 flops, 2,103 cycles, SCAN PASS
   * - DRC (router violations)
     - 0
     - 0
   * - mutants caught, all / control (top, sign-off)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

Own checks: 12 of 14 on the flow's files; the skew schedule misses at both
corners. At SS hit store 0's second buffer is 98.3 ps before the mean
(planned -80), hit store 1's second buffer -48.1 and hit store 2's first
-41.9, result FIFO 0 +15.6 (planned -20); at FF hit store 2's first buffer is
-30.5 against -48. The flow's last trim (close pass 2) read every scheduled
pin within 6.1 ps of its plan at SS and 12.0 ps at FF in its own view, and
the chains of the hit stores' second and first buffers are the same cells in
the same places in close pass 2's database and in the final one. The four
pins whose chains got a kit delay cell in close pass 2 (``clock_trim_1`` to
``clock_trim_4``, HB2xp67 for hit stores 1 and 2, HB1xp67 for result FIFOs
0 and 3) land 24.8 to 38.1 ps late at SS, where the trim read them within
5.3 ps; result FIFO 1, without one, is 20.9 ps late, and hit store 0's
second buffer 18.3 ps early. The trim times a new cell without its wires, as
the useful-skew pass's trial did for an HB1xp67 that read 76.2 ps once
routed; that is the likely cause, and it was not tested in this run. The 52 scheduled registers are within
10.0 ps (SS) and 0.0 ps (FF) of their offsets; ``flow/skew_registers.tsv``
was regenerated from this build (``make -f scripts/checks.mk
skew-registers``, whose replay equals the pass's report).

Failing demonstrations on repair-r7's files (the flow's final files of both
levels, with ``flow/skew_registers.tsv`` of this build): ``make -f
scripts/checks.mk own-checks-selftest OWN_SOURCE=flow`` refused 15 of 15 at
the partition level, and with ``SELFTEST_LEVEL=bonaire_hsm
SELFTEST_CUT_CHAIN=19`` 15 of 15 at the top, the cut of the top's chain 19
giving ``SCAN FAIL 1 chains``; ``pin-wires-selftest`` refused its swapped pin
pair.

Tie cells on repair-r7: 13, as on repair-r5; the longest tie net is request
FIFO 2's write mask, 14.3 um routed with fanout 46, summed from the final
DEF's routed segments of the nets that a tie cell drives.

The setup of result FIFO 1's skid registers, which the unbounded pass had
mended by clocking them late, is met without it: the bounded pass's groups
and the mission passes after it left the top at +10.2 ps.
