cts-r2: the top's clock tree with the skew schedule built
========================================================

Commit 7b72926 (flow at 8 threads), on the partition views of signoff-r3.
The top was floorplanned on the partition's routed outline, so its die is
378.00 x 144.45 um (54,602 um2) at ``INGRESS_DEPTH`` 8. Placement gave
-4.6 ps at SS with ideal clocks and 31,584 cells.

Cause
-----

In cts-r1 one buffer at the tap drove each far scheduled pin over up to
190 um of wire, and those pins arrived 60 to 450 ps late. A repeated wire
alone does not cure it, because the partitions at the die's corners and the
FIFO columns at its edges lie 150 to 260 um from the tree, and no repeated
wire from the root reaches them by the register mean less 120 ps (a first
trial put ``u_layer0`` and ``u_layer3`` at 199 ps against 131 planned).

Fix
---

- Five ``BUFx12f`` below the tree's root delay every unscheduled register by
  about 80 ps (register mean 227.9 to 308.8 ps at SS), and far pins tap
  above them.
- Each scheduled pin keeps an offset buffer beside it and is fed from the
  chosen tree net through repeaters every 100 um, the first at the tap, so
  the tree net gains only a short branch (an 87 um branch in a trial slowed
  the whole tree by 65 ps).
- Five taps are ranked by arrival plus a linear chain estimate, built and
  measured, and the chain and offset buffer are then sized.
- In a session with SS and FF loaded, the generated clocks ``cfg_clk`` and
  ``cfg_clk_out`` get the other corner's latency (a ``cfg_clk`` capture at
  "FF" showed the SS delays of ``core_clk``), so hold repair chased misses of
  up to 150 ps that do not exist. The flow's hold repair now leaves their
  paths to sign-off, which loads one corner at a time.
- Rewiring the tree above the ``cfg_clk`` gate after the gate was tapped
  crashed OpenSTA in ``Genclks::copyGenClkSrcPaths`` twice; the second pass
  of tap choice is off (``cts(offset_passes)`` 1) until it runs with full
  arrival updates, which took over a minute a pin.

Result
------

Arrivals at SS as the schedule left them (register mean 330.3 ps)::

    hit-store macros      229.8 to 249.8 ps   against 250.3 planned
    request FIFOs         376.7 to 394.6 ps   against 370.3
    result FIFOs          356.3 to 364.7 ps   against 350.3
    partition core_clk    200.7 to 213.1 ps   against 210.3
    cfg_clk gate          290.1 ps            against 290.3
    cfg_clk_out (buffer)  369.5 ps            against 335.2

.. list-table::
   :header-rows: 1

   * - figure
     - cts-r1
     - cts-r2
   * - ``core_clk`` registers at SS
     - 216 to 268 ps, skew 52 ps
     - 309.7 to 359.1 ps, skew 49.4 ps
   * - ``cfg_clk`` registers at SS
     - 255 to 266 ps
     - 329.5 to 339.7 ps
   * - setup WNS at SS
     - -119.6 ps
     - -5.3 ps (TNS -6.8 ps)
   * - hold WNS, core_clk paths
     - -535 ps (FF)
     - -34.4 ps (SS, request-FIFO write data)
   * - hold buffers
     - 14.6%
     - 3.55% (2,245 cells, 163.7 um2)
   * - cells
     - not recorded
     - 34,142 (LVT 32.5%, RVT 59.6%, SLVT 7.9%)

Open
----

- The request FIFOs stand 6 to 24 ps behind plan when tapped, and after
  repair and legalization ``u_request_queue1`` was 84 ps behind the register
  mean against 40 planned. Its write data then needs 164 ps of delay at SS
  for the macro's 50 ps hold, while ``req_valid`` shares a 579 ps input
  budget with the write pointer, so hold repair stopped at -34.4 ps and setup
  at -5.3 ps. The FIFO taps need a second pass that works, or an earlier
  tap.
- Hit store 0 lands 20 ps early and ``cfg_clk_out``'s buffer 34 ps late, both
  over the 15 ps of the schedule's tolerance.
- The hold misses on ``cfg_clk`` and ``cfg_clk_out`` paths in this report
  (down to -150 ps) are the mixed-corner artefact above and are judged by
  sign-off.
