route-r2: the top's grid, schedule and routed repair reworked
=============================================================

The top was rebuilt from its floorplan on the unchanged partition views of
signoff-r3 (commits 921ccf2 and 69b09d9, flow at 8 threads), after route-r1
had left four misses: static drop 7.1% at the FIFO columns, request FIFOs
behind their planned clock offset with hold misses on their write data,
scan inputs without a port buffer, and slew on three long nets.

Static drop
-----------

In route-r1 the worst nodes were the eight FIFO macros, 49 mV below the
supply. A FIFO draws about 8.8 mA (6.2 mW in the power run, its Liberty
power and the 1.5 mW budget) from a 6 x 17 um outline, and that current came
through one M5 strap over each macro, 4.3 um of M6 to the nearest M7 strap
and 10 um of M7. The largest drops were 17 mV on M6 and 9 mV each on M7, on
the macro's own M4 rails to the strap and on M5. Regridding route-r1's
database and running the sign-off tool's drop analysis on it gave::

    route-r1 grid                                        7.04 %
    macro straps M5 1.08 / M6 2.16 / M7 2.16 um, M8 10.8  1.57 %
    as above, no FIFO halo                               1.10 %
    as above, hit-store straps at half density           1.09 %

With a halo, the single row between two stacked FIFOs lost its core straps
and its cells dropped 1.6% through the M1 rails alone. The last variant is
the flow's grid now (``pdn(macro_straps,*)``), and each macro grid's M6 to M7
vias take the core grid's cut pitch of 0.078 um.

Skew schedule
-------------

In cts-r2 every FIFO tap came out 6 to 24 ps late, because the linear chain
estimate that ranks the candidate taps ran short at the FIFO columns. Each
pin's first candidate is now built and measured, and the rest are ranked
again with the difference as a bias. The request FIFOs were also replanned
from +40 to +20 ps: sign-off holds a register on a port path within 5% of
the period (44.6 ps) of the register mean, and a later write clock only adds
to the hold that ``req_data`` needs. At the tree, at SS on placement
estimates (register mean 333.1 ps)::

                        cts-r2              route-r2
    hit stores          -20.5 to -0.5 ps    -23.1 to +0.5 ps
    request FIFOs       +6 to +24 ps        -1.4 to +6.4 ps
    result FIFOs        +6 to +14 ps        -1.5 to +4.1 ps
    partitions          -9.6 to +2.8 ps     -2.9 to +1.8 ps
    cfg_clk gate        -0.2 ps             -1.4 ps
    cfg_clk_out         +34 ps              -3.8 ps

Routing moved them again. On the routed database, at SS on the flow's
extraction and midway between early and late arrival (register mean
338.8 ps), the hit stores stood 35 ps early to 3 ps late, the request FIFOs
17.5 ps early to 1.8 ps late, the result FIFOs 17 ps early to 45 ps late
(``u_result_queue1``), the partitions 8 to 25 ps early and the ``cfg_clk``
gate 19 ps late.

Two routed corrections were tried on this database and dropped:

- Sizing each scheduled chain again on the routed parasitics moved pins
  the wrong way (a hit store 17 ps earlier for a miss of 6 ps early), and
  sizing on placement estimates aimed at the routed miss did the same. The
  cause was not found, so the routed offsets stand.
- A chain of buffers before each partition's ``lnk_clk`` pin, sized to
  bring it level with the partition's ``core_clk`` pin (within 14 ps at SS
  and FF), was meant to remove the shift-mode skew between the partition's
  link and core registers in flat timing. The top has no register on a link
  clock, so its link ports are timed from the ideal link clock, and the
  200 ps chain made hold repair add 8,207 buffers on the link inputs.

Routed repair and the shift pass
--------------------------------

Routed repair now runs without the unbuffer move, which crashed in
route-r1. It fixed the one setup miss (-0.33 ps, ``req_valid[2]`` to
``u_request_queue2.write_pointer[5]``) by swapping pins, but of 200 hold
misses it could add only 9 buffers (WNS -31.4 to -24.7 ps on request-FIFO
write data), since each further buffer would break setup on the same
paths. ``req_data`` reaches the FIFO's write port with 35% of the period
left, of which the macro's setup takes 104 ps at SS, while its hold at FF is
50 ps plus the write clock's offset, and at this clocking the SS setup
window and the FF hold window do not overlap.

The flow's mission constraints hold ``scan_en`` low, so scan-path hold was
never repaired at the top. A second ECO pass now loads the shift
constraints, in which the functional inputs are held low, on the re-extracted
first pass: it found 12 hold misses (worst -36.4 ps at ``scan_out[8]``) and
fixed all of them with 6 buffers. The chain heads now sit behind the
``scan_in`` port buffers, and repair at global route keeps a 10% slew and
capacitance margin.

.. list-table::
   :header-rows: 1

   * - stage (flow's timing)
     - setup WNS at SS
     - hold buffers
   * - clock tree
     - -6.2 ps
     - 1,842 (2.93%)
   * - global route
     - -36.4 ps
     - 2,076 (3.23%)
   * - routed, before repair
     - -0.3 ps
     -
   * - final
     - 0.0 ps
     - 2,236 (3.47%), 34,397 cells

Global route: 317,094 um, no overflow. Detailed route and both ECO reroutes
ended with 0 router violations and 0 antenna violations.

Sign-off and own checks
-----------------------

The whole sign-off run on this database is recorded in signoff-r4: setup
is met everywhere, and hold misses remain on the request FIFOs' write data
and at ``scan_in[19]`` in shift, with slew on two nets and the VSS drop
open. The project's own checks on the sign-off's netlists and parasitics::

    flat_timing func SS   setup -8.9 ps (stat_sel into u_layer3), hold -25.7 ps
    flat_timing func FF   hold -42.9 ps (req_data into the request FIFOs)
    flat_timing shift SS  hold -175.7 ps, shift FF -134.5 ps (synchronizers
                          and crossings inside the partitions)
    clock_skew SS         core_clk skew 171.6 ps, pins off plan up to 114.9 ps
                          (cfg_clk_out), insertion 431.2 / 144.1 / 487.7 ps
    clock_skew FF         core_clk skew 102.6 ps, off plan up to 60.2 ps
    cell_mix              hold buffers 3.47%, SLVT 10.00%: PASS
    scan_shift            20 chains, 18,732 flops: SCAN PASS
    reset_xcheck          PASS

The flat skew check now measures a scheduled tree pin or port (the
``cfg_clk`` gate, ``cfg_clk_out``) by its own arrival, and leaves a
partition's clock pin to its registers, where it had failed on them for
matching no register. Not run on this database: the own checks'
demonstrations on bad inputs, and ``make signoff`` from a clean checkout.
