route-r1: the top routed to GDS and its first sign-off
======================================================

The clock-tree database of cts-r2 was globally routed (no overflow,
312,256 um, M2 to M7), detailed-routed on 8 threads in 27 minutes to 0
router violations, extracted, filled and streamed to GDS with the partition's
GDS merged in (commit 9171f96). Routed repair was off, because
``repair_timing`` crashed in its unbuffer move on this database, so the
routed timing went to sign-off as it stood. The schedule's buffers and their
output nets shared names, which a Verilog netlist cannot hold (equivalence
stopped on ``clock_chain_0_1``); the 60 nets were renamed on the final
database by ``flow/scripts/rename_clock_nets.tcl``, which the flow now runs
after the schedule.

``signoff run signoff/bonaire_hsm.toml --record -j 15`` was started on that
database and stopped before its end, when the session's time ran out. The
checks that had ended::

    PASS  design, coverage, bench, size, structure, equiv (6 of 6),
          gatesim (24 of 24), placement, crossings, mutants, macros
    PASS  grid, parasitics, corners, power, lvs (their only misses were the
          pending rows, now removed)
    OPEN  slack: setup -8.8 ps at SS, req_valid[2] to
          u_request_queue2.write_pointer[5], 8 of 12,201 endpoints;
          hold -38.6 / -56.1 / -65.6 ps at SS / TT / FF, req_data[61] to
          u_request_queue1.u_fifo.u_macro/wdata_in[29], 139 endpoints
    OPEN  electrical: slew 0.332 ns against 0.32 at _27290_/Y and two more;
          scan_in[16] and scan_in[19] reach logic without a port buffer
    PASS  routing (its only miss was the pending row, now removed)
    OPEN  ir: static drop 7.04 % on VDD and 7.10 % on VSS (at most 2),
          49.3 mV at u_result_queue1.u_fifo.u_macro, supplies at the 18
          pin shapes on M9

Drc, clocks, sdc, constrained, exceptions and record had not ended and are
not judged. The drop sits at the east FIFO column, at the die's edge, far
from the M9 pins; the grid near the edge columns needs more straps or pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 378.00 x 144.45 um (54,602.1 um2)
   * - cells, standard-cell area
     - 34,568, 4,711.8 um2 (``cell_mix``)
   * - hold buffers
     - 2,413 cells, 176.0 um2, 3.73% against 10% (``cell_mix`` PASS)
   * - SLVT instances
     - 9.23% against 32% (``cell_mix`` PASS)
   * - scan shift, 20 chains with the partitions' netlists
     - SCAN PASS (chains of 173 to 1,657 flops, 1,913 shift cycles)
   * - setup WNS, flow's extraction at SS
     - -5.3 ps (TNS -51.8 ps)

The hold misses all sit on the request FIFOs' write side, whose clock pins
land 6 to 44 ps behind their planned +40 ps (cts-r2), while the write data
has a minimum input delay of 0 and the macro needs 50 ps of hold. The flow's
multi-corner hold misses on ``cfg_clk`` and ``cfg_clk_out`` (down to -150 ps)
do not appear in sign-off, which loads one corner at a time, as expected.

Next: a second pass of tap choice that converges (a trial that re-ranked taps
by a measured bias put every FIFO within 6.5 ps at the tap, and a second
pass held before the ``cfg_clk`` gate avoided the crash, but two hit stores
then drifted 30 ps late), then routed hold repair on the FIFO inputs, port
buffers on ``scan_in[16]`` and ``scan_in[19]``, and a whole sign-off run.
