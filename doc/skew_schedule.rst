Skew schedule
=============

The clock pins below are moved from the mean clock arrival of the registers on
purpose. Offsets are against the mean arrival of the unscheduled ``core_clk``
and ``cfg_clk`` register clock pins over the whole hierarchy, the partitions'
included, with negative values earlier. Measured offsets are from flat timing
of the routed top and its partitions with extracted parasitics, in ``func``
mode at the SS and FF corners. The register mean is 354.9 ps at SS and 219.9 ps
at FF. The offsets are planned at SS. The tree's buffers and wires are faster
at FF, where an offset shrinks to about 0.6 times its SS value, and the plan at
FF follows that one rule for every pin: the SS offset times 0.6, rounded to the
nearest picosecond. Each scheduled pin must land within 15 ps of its plan at
each corner, and the other ``core_clk`` and ``cfg_clk`` registers within 100 ps
of each other.

+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| clock pin                                | planned  | measured | planned  | measured | skew target                    | path and reason                              |
|                                          | SS (ps)  | SS (ps)  | FF (ps)  | FF (ps)  |                                |                                              |
+==========================================+==========+==========+==========+==========+================================+==============================================+
| ``u_hit_store0.u_buffer0.u_macro/clk``   | -80      | -77.5    | -48      | -55.2    | Excepted from the 100 ps skew, | **join loop**. Moves slack from half A into  |
|                                          |          |          |          |          | held within 15 ps of its       | half B, and adds to the macro input hold of  |
|                                          |          |          |          |          | offset.                        | 50 ps.                                       |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store0.u_buffer1.u_macro/clk``   |          | -87.9    |          | -57.6    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store1.u_buffer0.u_macro/clk``   |          | -82.6    |          | -58.5    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store1.u_buffer1.u_macro/clk``   |          | -83.8    |          | -55.3    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store2.u_buffer0.u_macro/clk``   |          | -69.1    |          | -44.9    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store2.u_buffer1.u_macro/clk``   |          | -80.6    |          | -59.3    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store3.u_buffer0.u_macro/clk``   |          | -84.2    |          | -56.0    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store3.u_buffer1.u_macro/clk``   |          | -85.4    |          | -49.3    |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_request_queue0.u_fifo.u_macro/rclk`` | 0        | +3.1     | 0        | +6.8     | Excepted from the 100 ps skew, | **request queue**. The write port now takes  |
| ``u_request_queue0.u_fifo.u_macro/wclk`` |          |          |          |          | held within 15 ps of its       | the capture flops one cycle after the port,  |
|                                          |          |          |          |          | offset.                        | so the write clock need no longer be late.   |
|                                          |          |          |          |          |                                | It stays at the mean because the read enable |
|                                          |          |          |          |          |                                | and address come through the classifier      |
|                                          |          |          |          |          |                                | after the head register, which missed setup  |
|                                          |          |          |          |          |                                | by 101.6 ps before repair and 24.5 ps after  |
|                                          |          |          |          |          |                                | it at the tree with the clock 40 ps early,   |
|                                          |          |          |          |          |                                | and the write data get their 50 ps of macro  |
|                                          |          |          |          |          |                                | hold from hold buffers on a path with most   |
|                                          |          |          |          |          |                                | of a cycle of setup room.                    |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/rclk`` |          | +1.4     |          | -6.5     |                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/wclk`` |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/rclk`` |          | +12.4    |          | -4.3     |                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/wclk`` |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/rclk`` |          | +15.7    |          | -1.3     |                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/wclk`` |          |          |          |          |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_result_queue0.u_fifo.u_macro/rclk``  | +20      | +24.7    | +12      | +10.9    | Excepted from the 100 ps skew, | **result queue**. Input hold of 50 ps at FF, |
| ``u_result_queue0.u_fifo.u_macro/wclk``  |          |          |          |          | held within 15 ps of its       | while the read data has over 400 ps of setup |
|                                          |          |          |          |          | offset.                        | slack to the run_data registers.             |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/rclk``  |          | +25.4    |          | +20.0    |                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/wclk``  |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/rclk``  |          | +25.4    |          | +3.7     |                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/wclk``  |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/rclk``  |          | +26.5    |          | +8.8     |                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/wclk``  |          |          |          |          |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_layer0/core_clk``                    | -120     | -6.8     | -72      | -0.5     | Its 983 registers count in the | **partition core_clk pin**. Tapped earlier   |
|                                          |          |          |          |          | 100 ps skew. Measured is their | by the partition core_clk insertion, so its  |
|                                          |          |          |          |          | mean offset, planned 0.        | registers land at the top registers mean.    |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_layer1/core_clk``                    |          | -13.0    |          | -13.1    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_layer2/core_clk``                    |          | -12.9    |          | -16.3    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_layer3/core_clk``                    |          | -13.2    |          | -6.1     |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_clock_reset.u_cfg_gate.u_icg/CLK``   | -125     | -131.5   | -75      | -93.1    | A tree pin, held within 15 ps  | **cfg_clk gate**. Tapped earlier by the      |
|                                          |          |          |          |          | of its offset. The registers   | depth of the cfg_clk branch below it, so the |
|                                          |          |          |          |          | below it count in the 100 ps   | AXI4-Lite registers land at the core_clk     |
|                                          |          |          |          |          | skew.                          | registers mean and the paths between the two |
|                                          |          |          |          |          |                                | clocks see no skew. The branch from the gate |
|                                          |          |          |          |          |                                | to its registers is 123 ps at SS in          |
|                                          |          |          |          |          |                                | single-corner timing, where two-corner       |
|                                          |          |          |          |          |                                | sessions had read it short.                  |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``cfg_clk_out``                          | 0        | +6.3     | 0        | -17.7    | A port, held within 15 ps of   | **forwarded clock**. Driven from a leaf of   |
|                                          |          |          |          |          | its offset.                    | the cfg_clk tree balanced to the AXI4-Lite   |
|                                          |          |          |          |          |                                | registers.                                   |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+

The 100 ps skew is taken over 9,336 ``core_clk`` and ``cfg_clk`` register clock
pins. The 16 macro clock pins that the schedule moves are excepted from it,
because their offsets are intended, and each is held to its offset instead. The
10,376 link clock registers are outside it, because each link clock is
asynchronous to ``core_clk``. They are held only to the insertion limit.

A FIFO macro's two clock pins share one net from their offset buffer. The clock
skew check lists only ``rclk`` among them, which stands for both.

A partition's ``core_clk`` pin is not a register. Its offset is the partition's
internal insertion, so that the partition's registers land at the register
mean, and the table gives their mean offset.

At SS, 1 of 18 measured pins lies more than 15 ps from the plan at SS:
``u_request_queue3.u_fifo.u_macro/rclk`` at +15.7 ps.

At FF, 2 of 18 measured pins lie more than 15 ps from the plan at FF:
``u_clock_reset.u_cfg_gate.u_icg/CLK`` at -18.1 ps, ``cfg_clk_out`` at -17.7
ps.

This document is generated by ``scripts/skew_table.py`` from
``constraints/skew_schedule.tsv``, from the clock skew check of run release-r3
(``build/own_checks/clock_skew/func/SS``,
``build/own_checks/clock_skew/func/FF``) and from the top's database
(``build/bonaire_hsm/8_final.def``), which expands the schedule's patterns into
pins. It is written again by ``make skew-table`` and is not edited by hand.
