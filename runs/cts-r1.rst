cts-r1: the top's clock tree and skew schedule
==============================================

Commit 4893c7e and the flow of commit 53b1e86 (measured tap selection),
8 threads. The partition views came from the routed, signed-off partition
(signoff-r2). The top was placed (WNS -6.0 ps at SS with ideal clocks), its
tree was built for ``core_clk`` and ``cfg_clk`` with the scheduled clock pins
taken off, and each scheduled pin was hung back on the tree through a
``BUFx8`` at the tree net chosen for its planned arrival.

Result
------

The tree itself is balanced (``core_clk`` 216 to 268 ps at SS, mean 235,
skew 52 ps; ``cfg_clk`` 255 to 266 ps), and the pins near the tree land near
their plan. Pins 100 to 190 um from any tree net arrive 60 to 450 ps late,
because one buffer at the tree net drives the whole wire::

    schedule u_layer1/core_clk: ... 130.1 ps against 114.8 planned
    schedule u_clock_reset.u_cfg_gate.u_icg/CLK: ... 194.7 ps against 194.8 planned
    schedule u_hit_store1.u_buffer0.u_macro/clk: ... 181.0 ps against 154.8 planned
    schedule u_hit_store0.u_buffer0.u_macro/clk: ... 342.2 ps against 154.8 planned
    schedule u_request_queue2.u_fifo.u_macro/wclk: ... 741.4 ps against 274.8 planned
    schedule u_result_queue0.u_fifo.u_macro/wclk: ... 496.9 ps against 254.8 planned

The late macros break both setup and hold around them::

    cts SS: setup -119.631195 ps, hold -510.459778 ps
    cts FF: setup -59.948048 ps, hold -535.304626 ps

Hold repair then took 10,390 buffers (757 um2, 14.6% of the standard-cell
area, against the 10% cap). The run was not taken to routing.

Next
----

Drive each far scheduled pin through a second buffer placed near the pin,
and score each candidate tap with the buffer at the tap and at the pin, so
that the wire's delay is in the estimate. The edge columns of FIFO macros are
the farthest from the tree and need it most.

The top's sign-off on its placed database
-----------------------------------------

``signoff run signoff/bonaire_hsm.toml -D stage=5_place`` ran whole on the
placed top to see what fails before routing. 13 checks passed, levels among
them (it found the partition's PASS). The failures were the expected ones of
an unrouted layout (routing, parasitics, slack, clocks, electrical, power, ir,
drc and lvs without a GDS, grid for cells that the final stage connects), and
three that needed a change:

- structure: AXI4-Lite address bits 1:0 are unread and response bit 0 is
  constant, as the interface defines; both are now listed with reasons.
- gatesim: ``hsm_layer.sv:180: Assertion failed`` at time 0 in the final
  netlist's runs, where the partition is simulated as RTL from random
  starts; the partition's assertions now wait for a reset of four cycles,
  like the top's. ``signoff run ... --only gatesim -D stage=5_place`` then
  passed 24 of 24 runs on commit 0e45a3d.
- record: the top has no recorded row yet.
