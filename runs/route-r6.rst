route-r6: the top's closing passes run again by the flow, with per-corner chain-head margins
==========================================================================================

route-r5's closing passes were partly run by hand (closes 10 to 12, route-r5b
and route-r5c). This run repeats every closing pass by ``make
final-bonaire_hsm`` at commit c98d0bb, at 11 threads, from route-r5's routed
repair (``7_3_eco``), with three changes to ``flow/scripts/close.tcl``:

- The shift passes ask the heads of the ``core_clk`` chains for more hold by
  corner: 200, 25 and 25 ps at SS, TT and FF (``close(scan_in_margin)``), in
  place of 150 ps at every corner. ``scripts/reference_offset.tcl`` loads
  the chip flat, as the flat timing check does, and reports the register
  that the shift constraints choose as the scan ports' reference among all
  the chip's registers, and the one that they choose among the top's. On
  route-r5c's databases:

  .. list-table::
     :header-rows: 1

     * - corner
       - flat reference
       - top reference
       - top less flat
     * - SS
       - ``u_layer3/link[0].u_ingress.memory[0][12]``, 131.9 ps
       - ``u_join_engine1.write_pointer[0]``, 327.8 ps
       - 195.9 ps
     * - TT
       - ``u_hit_store1.input_end``, 224.4 ps
       - ``u_join_engine1.write_pointer[0]``, 248.0 ps
       - 23.6 ps
     * - FF
       - ``u_hit_store1.input_end``, 182.1 ps
       - ``u_join_engine3.input_data[20]``, 204.2 ps
       - 22.1 ps

  The means of the two sets differ by 110.9, 84.9 and 70.5 ps; the
  references differ by more at SS and by less at TT and FF, since the flat
  constraints choose a partition link register at SS and a top register at
  TT and FF. The 150 ps margin therefore asked FF for about 128 ps more than
  flat timing does.
- The parasitics are read before the constraints (and once more after
  them), as sign-off reads them, so that the port budgets' reference
  register is sign-off's. On route-r5c's last database the pass's view then
  read setup +11.5 ps at SS and hold +4.3 ps at FF, sign-off's figures
  (signoff-r12), where it had read 12.4 ps apart on port paths.
- A mission pass after a shift pass keeps the hold buffers (``hold<N>``) out
  of its setup repair.

Stages before the closing passes
--------------------------------

The stages up to the routed repair were not run again. Since route-r5 built
them, their inputs changed only by commits whose results were shown to be
the same (2d77b5a: arrivals brought up to date to a pin's level, with
byte-identical databases from the tree and the routed trim; 61a76b3: the
register-mean reference kept while the constraints are read, with the same
references and slacks at both levels), by a figure that only the synthesis
report reads (0401aaf, the top's planned cell count) and by settings that
only the closing passes read. Their stamps were written anew with
``flow/scripts/stamp.sh`` and the databases marked current; a first ``make``
had begun to rebuild the partition from its floorplan, and its new
floorplan and power-grid databases were byte-identical to the old ones and
to those of two clean CI checkouts. The synthesis stamps of both levels
were unchanged.

Closing passes
--------------

Closes 1 to 3 (two trims and the electrical pass at FF) gave databases
byte-identical to route-r5's, at 11 threads where route-r5 ran 8.

.. list-table::
   :header-rows: 1

   * - close
     - pass
     - view before (ps)
     - repair
     - nets routed again
     - minutes
   * - 1
     - trim
     - result FIFO 2 +14.1 off plan, request FIFO 0 -37.1
     - 10 pins trimmed
     - 20
     - 13.7
   * - 2
     - trim
     - every pin within 14.2
     - hit store 3's offset buffers
     - 6
     - 12.4
   * - 3
     - electrical FF
     - setup +101.5, hold -1.9
     - ``net9301`` split among 4 buffers
     - 5
     - 12.1
   * - 4
     - func SS
     - setup +11.6, hold +8.0
     - 1 hold buffer
     - 2
     - 9.2
   * - 5
     - func TT
     - setup +100.2, hold +14.2
     - none
     - 0
     - 1.5
   * - 6
     - func FF
     - setup +141.0, hold +2.8
     - 5 hold buffers
     - 94
     - 13.5
   * - 7
     - shift SS (heads +200)
     - hold -148.6
     - 21 hold buffers
     - 38
     - 12.7
   * - 8
     - shift TT (heads +25)
     - hold +4.6
     - 1 hold buffer
     - 2
     - 8.6
   * - 9
     - shift FF (heads +25)
     - hold -5.0
     - 8 endpoints repaired
     - 8
     - 13.3
   * - 10
     - func SS
     - setup +11.7, hold +26.3; chain heads +113.5 (+98.5 with the 15 ps margin)
     - none
     - 0
     - 1.0

The ten passes took 100 minutes at 11 threads (route-r5's nine took 164 at
8), each pass that routed again 9 to 14 minutes, each that found nothing to
mend 1 to 2. The last mission pass at SS found nothing to repair: with the
margins by corner the shift passes no longer bought the slow hold buffers
that made route-r5's mission setup miss, so no hold buffer was moved to
SLVT and no swap by hand was needed. The final stage and the stream took
6 minutes; the final two-corner report reads as route-r5's did (its
generated clocks' latencies mix the corners), and the closing passes'
single-corner views are the flow's figures.

Final database: 37,072 cells (LVT 30.9%, RVT 58.3%, SLVT 10.8%), 3,218 hold
buffers of 281.99 um2, 5.54% of 5,091.7 um2 of standard cells (flow's own
count); ``core_clk`` insertion 301.0 to 366.7 ps at SS in the flow's view.

Sign-off and own checks
-----------------------

Sign-off (signoff-r13): **SIGNOFF PASS**, 29 passed, setup +11.7 ps and
hold +4.3 ps over both modes and three corners.

Own checks on the flow's final netlist and extraction
(``make -f scripts/checks.mk own-checks OWN_SOURCE=flow
OWN_OUT=build/own_checks/route-r6 OWN_JOBS=2``), 11 passed, 2 failed:

- Flat timing, mission mode: setup +8.2 ps and hold +26.3 ps at SS, hold
  +4.3 ps at FF; shift mode: hold +9.4 ps at FF, and **-19.0 ps at SS**
  from ``scan_in[16]`` into ``u_join_engine0.entry[4][12]/SI``.
- Skew schedule at SS: **result FIFO 2 19.5 ps off plan** (limit 15), as on
  route-r5c.
- Pass: ``core_clk`` skew across the hierarchy 72.0 ps at SS and 64.5 ps at
  FF; insertion 397.1 ps (``core_clk``) and 353.1 ps (``cfg_clk``) at SS; scan
  shift through all 20 chains (SCAN PASS, 1,999 shift cycles) and the
  partition's 4; both poisoned-input runs; the four-state reset check; the
  cell mix (hold buffers 282.0 um2, 5.54% at the top; SLVT 10.84%).

Diagnosis of the flat shift miss. Flat timing launches ``scan_in[16]`` from
the early clock arrival at its reference, ``u_layer3/link[0].u_ingress.
memory[0][12]/CLK``, at 119.8 ps; the closing shift pass launches it from the
top's mean arrival less the margin, 327.9 - 200 = 127.9 ps. The margins
had been taken from the late arrival at the flat reference (131.9 ps), which
at_mean_arrival ranks by, not from the early arrival that a hold check
uses: 8.1 ps of the miss. The rest is the routing: the flow's own view of
the final database reads the same path at -10.9 ps with its margin of 200,
where close 7 had left every chain head at +16.0 ps or more before its new
buffers and the moved cells' nets were routed again.

``scripts/reference_offset.tcl`` now reports the early arrival at the flat
reference and the margin that makes the two launches agree (the top's mean
less that early arrival): 208.1, 41.0 and 35.6 ps at SS, TT and FF on this
database. The flow takes 210, 45 and 40 ps, and repeats the shift pass at
SS on the routing of the first (route-r6b).

route-r6b
---------

``make final-bonaire_hsm`` at 11 threads, commit 387c6f7, from route-r6's
routed repair: closes 1 to 6 are those of route-r6 (their inputs unchanged,
stamps written anew as above), and close 7 (shift, SS) took the chain
heads from -158.6 ps to +19.9 ps in its view with 23 hold buffers at a margin
of 210 ps. The run was in close 8 (shift, TT) when the machine was shut
down; its build folder was lost with the machine, so no database and no
figure of its later passes remain. The same passes run again, from synthesis,
in the release build from a clean checkout (release-r2).
