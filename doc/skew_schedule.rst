Skew schedule
=============

The clock pins below are moved from the mean clock arrival of the registers on
purpose. Offsets are against the mean arrival of the unscheduled ``core_clk``
and ``cfg_clk`` register clock pins over the whole hierarchy, the partitions'
included, with negative values earlier. Measured offsets are from flat timing
of the routed top and its partitions with extracted parasitics, in ``func``
mode at the SS and FF corners. The register mean is 348.3 ps at SS and 215.7 ps
at FF. Each scheduled pin must land within 15 ps of its offset, and the other
``core_clk`` and ``cfg_clk`` registers within 100 ps of each other.

+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| clock pin                                | planned (ps) | SS (ps) | FF (ps) | skew target                    | path and reason                              |
+==========================================+==============+=========+=========+================================+==============================================+
| ``u_hit_store0.u_buffer0.u_macro/clk``   | -80          | -81.6   | -55.4   | Excepted from the 100 ps skew, | **join loop**. Moves slack from half A into  |
|                                          |              |         |         | held within 15 ps of its       | half B, and adds to the macro input hold of  |
|                                          |              |         |         | offset.                        | 50 ps.                                       |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store0.u_buffer1.u_macro/clk``   |              | -78.7   | -57.5   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store1.u_buffer0.u_macro/clk``   |              | -85.9   | -61.9   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store1.u_buffer1.u_macro/clk``   |              | -86.6   | -58.4   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store2.u_buffer0.u_macro/clk``   |              | -74.3   | -49.6   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store2.u_buffer1.u_macro/clk``   |              | -76.9   | -60.6   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store3.u_buffer0.u_macro/clk``   |              | -82.1   | -61.4   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store3.u_buffer1.u_macro/clk``   |              | -85.8   | -52.0   |                                |                                              |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``u_request_queue0.u_fifo.u_macro/rclk`` | 0            | +13.6   | -5.5    | Excepted from the 100 ps skew, | **request queue**. The write port now takes  |
| ``u_request_queue0.u_fifo.u_macro/wclk`` |              |         |         | held within 15 ps of its       | the capture flops one cycle after the port,  |
|                                          |              |         |         | offset.                        | so the write clock need no longer be late.   |
|                                          |              |         |         |                                | It stays at the mean because the read enable |
|                                          |              |         |         |                                | and address come through the classifier      |
|                                          |              |         |         |                                | after the head register, which missed setup  |
|                                          |              |         |         |                                | by 101.6 ps before repair and 24.5 ps after  |
|                                          |              |         |         |                                | it at the tree with the clock 40 ps early,   |
|                                          |              |         |         |                                | and the write data get their 50 ps of macro  |
|                                          |              |         |         |                                | hold from hold buffers on a path with most   |
|                                          |              |         |         |                                | of a cycle of setup room.                    |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/rclk`` |              | +7.0    | -5.6    |                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/wclk`` |              |         |         |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/rclk`` |              | +9.1    | -7.6    |                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/wclk`` |              |         |         |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/rclk`` |              | +12.6   | -4.6    |                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/wclk`` |              |         |         |                                |                                              |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``u_result_queue0.u_fifo.u_macro/rclk``  | +20          | +32.1   | +13.2   | Excepted from the 100 ps skew, | **result queue**. Input hold of 50 ps at FF, |
| ``u_result_queue0.u_fifo.u_macro/wclk``  |              |         |         | held within 15 ps of its       | while the read data has over 400 ps of setup |
|                                          |              |         |         | offset.                        | slack to the run_data registers.             |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/rclk``  |              | +20.2   | +15.2   |                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/wclk``  |              |         |         |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/rclk``  |              | +39.5   | +10.6   |                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/wclk``  |              |         |         |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/rclk``  |              | +25.5   | +4.2    |                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/wclk``  |              |         |         |                                |                                              |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``u_layer0/core_clk``                    | -120         | -13.7   | -1.5    | Its 983 registers count in the | **partition core_clk pin**. Tapped earlier   |
|                                          |              |         |         | 100 ps skew. Measured is their | by the partition core_clk insertion, so its  |
|                                          |              |         |         | mean offset, planned 0.        | registers land at the top registers mean.    |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_layer1/core_clk``                    |              | -4.2    | -8.5    |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_layer2/core_clk``                    |              | -7.8    | -9.5    |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_layer3/core_clk``                    |              | -9.2    | -2.1    |                                |                                              |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``u_clock_reset.u_cfg_gate.u_icg/CLK``   | -125         | -127.9  | -87.4   | A tree pin, held within 15 ps  | **cfg_clk gate**. Tapped earlier by the      |
|                                          |              |         |         | of its offset. The registers   | depth of the cfg_clk branch below it, so the |
|                                          |              |         |         | below it count in the 100 ps   | AXI4-Lite registers land at the core_clk     |
|                                          |              |         |         | skew.                          | registers mean and the paths between the two |
|                                          |              |         |         |                                | clocks see no skew. The branch from the gate |
|                                          |              |         |         |                                | to its registers is 123 ps at SS in          |
|                                          |              |         |         |                                | single-corner timing, where two-corner       |
|                                          |              |         |         |                                | sessions had read it short.                  |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``cfg_clk_out``                          | 0            | +3.9    | -23.2   | A port, held within 15 ps of   | **forwarded clock**. Driven from a leaf of   |
|                                          |              |         |         | its offset.                    | the cfg_clk tree balanced to the AXI4-Lite   |
|                                          |              |         |         |                                | registers.                                   |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+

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

At SS, 1 of 18 measured pins lie more than 15 ps from their offset, the worst
``u_result_queue2.u_fifo.u_macro/rclk`` at +19.5 ps.

At FF, 11 of 18 measured pins lie more than 15 ps from their offset, the worst
``u_clock_reset.u_cfg_gate.u_icg/CLK`` at +37.6 ps.

This document is generated by ``scripts/skew_table.py`` from
``constraints/skew_schedule.tsv``, from the clock skew check of run release-r2
(``build/own_checks/clock_skew/func/SS``,
``build/own_checks/clock_skew/func/FF``) and from the top's database
(``build/bonaire_hsm/8_final.def``), which expands the schedule's patterns into
pins. It is written again by ``make skew-table`` and is not edited by hand.
