signoff-r4: the top's first whole sign-off run
==============================================

``signoff run signoff/bonaire_hsm.toml --record -j 14`` on the database of
route-r2 (commit 69b09d9) ran to its end in 38 minutes. The verdict was
SIGNOFF FAIL only because drc, clocks and record passed while
``signoff/pending`` still held rows for them from route-r1; those rows are
removed. What fails is open in the pending list::

    PASS  lock, design, bench, coverage, size, structure, equiv, placement,
          gatesim, mutants, grid, crossings, parasitics, macros, corners,
          power, lvs, routing, drc (0 beyond the stock rules, 114 of 570
          windows), rtl, exceptions, clocks, constrained, sdc, levels, goals
    OPEN  slack: hold/func SS -15.3 ps, TT -27.5 ps, FF -36.4 ps, req_data
          into u_request_queue*.u_fifo.u_macro/wdata_in (83, 132, 161 of
          12,195 endpoints); hold/shift SS -125.0 ps, TT -92.3 ps, FF
          -73.4 ps, scan_in[19] into u_axi_regs.configuration[12]/SI
    OPEN  electrical: slew 0.3357 and 0.3342 ns at _27290_/Y and
          _27291_/Y (at most 0.32), func and shift, SS
    OPEN  ir: VSS 2.574% (18 mV) at hold13804 (1.539, 64.8); VDD 1.12%
    N/A   frozen, antenna, rebuilt, faults

Setup is met in every mode and corner (+13.8 ps at func SS). The
``cfg_clk`` registers arrive at 441 ps at SS against 339 ps for the
``core_clk`` registers, which the flow did not see, since a session with two
corners gives the generated clock the other corner's latency; the shift
miss at ``scan_in[19]`` comes from it. The hold buffer that breaks the VSS
limit sits at the west end of a row, 4.4 um from the first M5 strap inside
the core, so a strap offset that puts the first pair at the core's edge
would serve.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, standard-cell area
     - 34,397, 4,702.3 um2; utilization 52.7%
   * - wire length, vias
     - 259,635 um, 328,655
   * - power (TT, typical macro views)
     - 135.1 mW, of which the macros 122.5 mW (estimate)
   * - clock latency, skew, port skew, clock slew (sign-off's figures)
     - 441.4 ps, 134.8 ps, 106.1 ps, 54.6 ps
   * - own checks on this database
     - cell mix, scan shift (20 chains, 18,732 flops), reset X check pass;
       flat timing and flat skew fail (route-r2)
