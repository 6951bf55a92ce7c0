repair-r1 to repair-r5: both levels laid out with the repairs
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
