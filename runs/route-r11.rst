route-r11: useful skew at the registers in the top's closing passes
====================================================================

route-r11 is route-r10 from its second closing trim on (the trims, the
routing and everything before them are route-r10's databases), with the
closing pass ``skew:SS`` (``flow/scripts/useful_skew.tcl``, commits db6ca87
and f6f13c8) ahead of the mission and hold passes:
``trim trim skew:SS func:SS func:FF shift:SS shift:TT shift:FF shift:SS
func:SS func:SS``. Flow at 14 threads. Its stamps for the global route and
the two closing trims were rewritten by hand, since the settings that
changed (the closing passes' list and the ``close(skew_*)`` keys) do not
reach those stages; the release build rebuilds everything.

Why
---

route-r10's worst path at func SS, request queue 2's ``group_tag[0]`` to
``read_pointer[4]``, was launched by ``clkbuf_leaf_126_core_clk`` near the
middle of the die (clock at 378.5 ps) and captured by
``clkbuf_leaf_55_core_clk`` at the west edge (298.4 ps): 80 ps of skew, of
which 20.6 ps came back as reconvergence pessimism, on a path of about 22
levels with a 135 um haul (74.4 ps). Its final report read -14.6 ps. A
reading of every register of route-r10's final database at SS and FF showed
that the 11 registers under +5 ps were request queues 2 and 3's read
pointers, two queue heads and the tag error flags, with 44 to 473 ps of
slack on their own output paths and 72.9 to 118.7 ps of hold at SS (32.4 to
57.6 ps at FF) at their data inputs.

Trials on route-r10's second closing trim
-----------------------------------------

Each was the pass on ``7_4_close2`` with its result read by the next pass's
report on a new extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - masters; hold counted at
     - buffers
     - setup at SS once routed
     - hold at SS once routed
   * - 1
     - BUFx4, BUFx3, BUFx2, HB1xp67; data input
     - 14
     - +10.2 ps
     - -29.6 ps (a queue head's scan input, behind an HB1xp67 that read
       76.2 ps routed where the trial had gained 32.2 ps with it)
   * - 2
     - BUFx4, BUFx3, BUFx2; data and scan inputs
     - 5 (8 of 13 groups held back by scan-input hold, 29 to 50 ps at SS)
     - stopped before its routing was judged
     - not judged
   * - 3 (route-r11)
     - BUFx4, BUFx3, BUFx2; data input; two rounds
     - 22 (14 in the first round)
     - +15.3 ps
     - -18.7 ps (scan inputs), left to the hold passes

Closing passes
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - before, in its view
     - change
   * - 3 skew:SS
     - setup -17.1 ps, hold +27.0 ps
     - 22 buffers, 36 nets routed again
   * - 4 func:SS
     - setup +15.3 ps, hold -18.7 ps
     - 9 hold buffers (setup above the 10 ps threshold, not repaired)
   * - 5 func:FF
     - hold -5.3 ps
     - 208 hold buffers
   * - 6 shift:SS
     - hold -202.4 ps (the chain heads' margin)
     - 32 hold buffers
   * - 7 shift:TT
     - hold -7.5 ps
     - 5 hold buffers
   * - 8 shift:FF
     - hold -3.2 ps
     - 19 hold buffers
   * - 9 shift:SS
     - hold +3.8 ps
     - 3 hold buffers
   * - 10, 11 func:SS
     - setup +15.2 ps, hold +24.6 ps
     - nothing

Final report (sign-off's view, one mode and corner a session): setup
+15.221 ps at func SS (TNS 0), +97.2 ps at TT, +134.3 ps at FF; hold
+24.6 ps at SS, +17.5 ps at TT and +10.0 ps at FF in both modes. 36,555
cells (LVT 30.7%, RVT 58.2%, SLVT 11.1%); 2,828 hold buffers, 208.0 um2,
4.16% of the standard-cell area.

Sign-off (development run, ``--record``, 9 jobs, about 18 minutes)
-------------------------------------------------------------------

26 checks passed, including ``drc``, ``lvs``, ``ir``, ``electrical``,
``routing``, ``gatesim`` and ``sdc``. Figures:

- setup +15.2 ps at func SS (``req_data[77]`` to request queue 2's
  ``capture_data[13]``), hold +10.0 ps at FF (a scan input of join engine 1);
- clock slew 46.0 ps at TT (at most 60); ``core_clk`` port skew 23.8 ps at
  SS (at most 44.6);
- static IR drop 1.175% on VDD (8.22 mV at result FIFO 1) and 1.229% on VSS
  (8.61 mV at a clock leaf buffer), against 2% (estimates: the macros' power
  is their Liberty and budget);
- power 123.9 mW at TT on the workload; die 44,600.2 um2, core 43,533.5 um2,
  cell area 5,000.4 um2, wire 278,932 um. These were committed as
  ``runs/signoff.csv`` for the release (c0eacf0), and the power figure was
  wrong for it: this development run had no sign-off run of the partition
  beside it, so the four partitions counted only by their Liberty views,
  which carry no power (sign-off's note names ``hsm_layer`` among the
  macros whose power is only what Liberty states). The same cause gave
  signoff-r9 its 123.9 mW. With the partition's run beside it, release-r4
  read 135.85 mW on the same database, and its ``record`` check failed on
  that figure alone.

It failed ``slack``, ``clocks`` and ``record`` only because nothing failed
under their pending rows any more (the rows were then removed), and
``levels`` because a development run has no sign-off of the partition's GDS
beside it.

Own checks on the flow's files: 12 of 13 passed. Flat timing: func SS setup
+8.1 ps and hold +24.6 ps, func FF hold +7.7 ps, shift FF hold +9.4 ps.
Hold buffers 4.16% (at most 10%), SLVT 11.07% (at most 32%), scan shift,
scan poisoning and the four-state reset check pass. ``clock_skew``: at FF
every scheduled pin within 7.5 ps (skew 70.3 ps, insertion 270.6 ps); at SS
hit store 3's first buffer 25.5 ps late and result FIFO 3 21.0 ps late
(FAIL, the pending row), ``core_clk`` skew 98.0 ps (at most 100) and
insertion 436.1 ps (at most 595).

Weakness: the skew pass does not bound the later clock arrival it gives.
The latest ``core_clk`` register at SS is now ``tag_errors[61]``, behind two
skew buffers, at 436.1 ps, and the skew rose from route-r10's 66.8 ps to
98.0 ps, 2 ps inside its limit. A bound at the tree's latest register
arrival is the next change to the pass.

The routed top: ``runs/bonaire_hsm_final_route-r11.png``.
