signoff-r5: the top's whole sign-off run on route-r3
====================================================

``signoff run signoff/bonaire_hsm.toml --record -j 8`` on the database of
route-r3 (commit bbfa392) ran to its end in 76 minutes, beside a clean
rebuild on 8 threads. Verdict SIGNOFF FAIL: ir passed under a stale pending
row (removed since), and clocks fails on a new miss, clock slew at one leaf::

    PASS  lock, design, bench, coverage, size, structure, equiv, placement,
          power, gatesim, grid, macros, crossings, mutants, parasitics,
          corners, lvs, routing, exceptions, constrained, sdc, drc (0 beyond
          the stock rules, 114 of 570 windows), levels, goals
    PASS  ir (checked, with the stale row): VDD 1.11% (7.8 mV), VSS 1.04%
          (7.3 mV); signoff-r4 had VSS 2.57%
    FAIL  clocks: slew/func and shift TT 83.8 ps (at most 60) at
          hits_lost[8]/CLK, 12 of 5,148 pins over
    OPEN  slack: hold/func SS -12.8 ps, TT -18.1 ps, FF -20.5 ps, req_data
          into u_request_queue*.u_fifo.u_macro/wdata_in (43, 130, 164 of
          12,195 endpoints); output_hold/shift SS -34.8 ps, TT -38.6 ps,
          FF -41.9 ps at cfg_clk_out; hold/shift FF -2.8 ps,
          u_axi_regs.configuration[16] to configuration[20]/SI
    OPEN  electrical: slew 0.3339 and 0.3253 ns at _27288_/Y and
          _27291_/Y (at most 0.32), func and shift, SS
    N/A   frozen, antenna, rebuilt, faults, record

Against signoff-r4:

- Request-port hold: -36.4 to -20.5 ps at FF, -15.3 to -12.8 ps at SS,
  from the write clock's delay cell and the SLVT hold buffers. The flow's
  two-corner repair saw -7.2 ps; the rest is the difference between its
  view and sign-off's single-corner one.
- The ``cfg_clk`` registers stand 20.7 ps before the ``core_clk`` register
  mean at SS (318.7 against 339.4 ps), against 102 ps after it; the shift
  miss at ``scan_in[19]`` (-125 ps) is gone, and so is the flat setup miss.
  ``cfg_clk_out``, balanced to those registers, now leaves 35 to 42 ps before
  the register mean, and the shift constraints, which count the held outputs
  from that mean, see it as an output hold miss.
- Static drop passes on both rails.
- Setup: +2.6 ps at func SS (``req_valid[2]`` into
  ``u_request_queue2.write_pointer[5]``), +13.8 ps in signoff-r4.
- Clock slew: the leaf ``clknet_leaf_165_core_clk`` drives 24 registers
  spread over 50 x 20 um from a BUFx8 (83.8 ps at TT, limit 60); in
  signoff-r4 the worst clock pin was at 54.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, standard-cell area
     - 34,651, 4,824.9 um2; utilization 52.9%
   * - wire length, vias
     - 261,698 um, 331,228
   * - power (TT, typical macro views)
     - 135.4 mW, of which the macros 122.5 mW (estimate)
   * - clock latency, skew, port skew, clock slew (sign-off's figures)
     - 339.4 ps, 72.6 ps, 36.1 ps, 83.8 ps
   * - own checks on this database (route-r3)
     - flat timing: setup met (+8.2 ps at SS), hold -22.3 / -25.0 ps at
       func SS / FF on the request port, shift passes at SS and FF; flat
       skew: ``core_clk`` skew 86.1 ps at SS and 74.2 ps at FF (limit 100),
       scheduled pins up to 45.7 ps off plan at SS
