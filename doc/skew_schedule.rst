Skew schedule
=============

The clock pins below are moved from the mean clock arrival of the registers on
purpose. Offsets are against the mean arrival of the unscheduled ``core_clk``
and ``cfg_clk`` register clock pins over the whole hierarchy, the partitions'
included, with negative values earlier. Measured offsets are from flat timing
of the routed top and its partitions with extracted parasitics, in ``func``
mode at the SS and FF corners. The register mean is 354.6 ps at SS and 219.5 ps
at FF. Each scheduled pin must land within 15 ps of its offset, and the other
``core_clk`` and ``cfg_clk`` registers within 100 ps of each other.

+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| clock pin                                | planned (ps) | SS (ps) | FF (ps) | skew target                    | path and reason                              |
+==========================================+==============+=========+=========+================================+==============================================+
| ``u_hit_store0.u_buffer0.u_macro/clk``   | -80          | -106.4  | -64.4   | Excepted from the 100 ps skew, | **join loop**. Moves slack from half A into  |
|                                          |              |         |         | held within 15 ps of its       | half B, and adds to the macro input hold of  |
|                                          |              |         |         | offset.                        | 50 ps.                                       |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store0.u_buffer1.u_macro/clk``   |              | -93.0   | -58.7   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store1.u_buffer0.u_macro/clk``   |              | -87.5   | -59.2   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store1.u_buffer1.u_macro/clk``   |              | -81.4   | -60.9   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store2.u_buffer0.u_macro/clk``   |              | -78.4   | -60.4   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store2.u_buffer1.u_macro/clk``   |              | -80.8   | -58.8   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store3.u_buffer0.u_macro/clk``   |              | -75.1   | -50.8   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_hit_store3.u_buffer1.u_macro/clk``   |              | -82.2   | -46.8   |                                |                                              |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``u_request_queue0.u_fifo.u_macro/rclk`` | +20          | +39.2   | +16.2   | Excepted from the 100 ps skew, | **request port**. req_data and req_valid     |
| ``u_request_queue0.u_fifo.u_macro/wclk`` |              |         |         | held within 15 ps of its       | reach the write port with 35% of the period  |
|                                          |              |         |         | offset.                        | left, of which the macro setup takes 104 ps  |
|                                          |              |         |         |                                | at SS. A later write clock gives that path   |
|                                          |              |         |         |                                | room, while the read side has over 300 ps of |
|                                          |              |         |         |                                | setup slack.                                 |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/rclk`` |              | +11.6   | -2.0    |                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/wclk`` |              |         |         |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/rclk`` |              | +20.9   | +1.5    |                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/wclk`` |              |         |         |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/rclk`` |              | +5.2    | -5.8    |                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/wclk`` |              |         |         |                                |                                              |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``u_result_queue0.u_fifo.u_macro/rclk``  | +20          | +26.4   | +9.7    | Excepted from the 100 ps skew, | **result queue**. Input hold of 50 ps at FF, |
| ``u_result_queue0.u_fifo.u_macro/wclk``  |              |         |         | held within 15 ps of its       | while the read data has over 400 ps of setup |
|                                          |              |         |         | offset.                        | slack to the run_data registers.             |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/rclk``  |              | +65.7   | +45.0   |                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/wclk``  |              |         |         |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/rclk``  |              | +24.9   | +8.8    |                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/wclk``  |              |         |         |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/rclk``  |              | +13.7   | +2.2    |                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/wclk``  |              |         |         |                                |                                              |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``u_layer0/core_clk``                    | -120         | -6.7    | +2.7    | Its 983 registers count in the | **partition core_clk pin**. Tapped earlier   |
|                                          |              |         |         | 100 ps skew. Measured is their | by the partition core_clk insertion, so its  |
|                                          |              |         |         | mean offset, planned 0.        | registers land at the top registers mean.    |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_layer1/core_clk``                    |              | -23.4   | -18.3   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_layer2/core_clk``                    |              | -16.9   | -16.3   |                                |                                              |
+------------------------------------------+              +---------+---------+                                |                                              |
| ``u_layer3/core_clk``                    |              | -14.0   | -3.2    |                                |                                              |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``u_clock_reset.u_cfg_gate.u_icg/CLK``   | -125         | -146.0  | -98.6   | A tree pin, held within 15 ps  | **cfg_clk gate**. Tapped earlier by the      |
|                                          |              |         |         | of its offset. The registers   | depth of the cfg_clk branch below it, so the |
|                                          |              |         |         | below it count in the 100 ps   | AXI4-Lite registers land at the core_clk     |
|                                          |              |         |         | skew.                          | registers mean and the paths between the two |
|                                          |              |         |         |                                | clocks see no skew. The branch from the gate |
|                                          |              |         |         |                                | to its registers is 123 ps at SS in          |
|                                          |              |         |         |                                | single-corner timing, where two-corner       |
|                                          |              |         |         |                                | sessions had read it short.                  |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+
| ``cfg_clk_out``                          | 0            | -15.6   | -31.1   | A port, held within 15 ps of   | **forwarded clock**. Driven from a leaf of   |
|                                          |              |         |         | its offset.                    | the cfg_clk tree balanced to the AXI4-Lite   |
|                                          |              |         |         |                                | registers.                                   |
+------------------------------------------+--------------+---------+---------+--------------------------------+----------------------------------------------+

The 100 ps skew is taken over 9,080 ``core_clk`` and ``cfg_clk`` register clock
pins. The 16 macro clock pins that the schedule moves are excepted from it,
because their offsets are intended, and each is held to its offset instead. The
10,376 link clock registers are outside it, because each link clock is
asynchronous to ``core_clk``. They are held only to the insertion limit.

A FIFO macro's two clock pins share one net from their offset buffer. The clock
skew check lists only ``rclk`` among them, which stands for both.

A partition's ``core_clk`` pin is not a register. Its offset is the partition's
internal insertion, so that the partition's registers land at the register
mean, and the table gives their mean offset.

At SS, 5 of 18 measured pins lie more than 15 ps from their offset, the worst
``u_result_queue1.u_fifo.u_macro/rclk`` at +45.7 ps.

At FF, 15 of 18 measured pins lie more than 15 ps from their offset, the worst
``u_hit_store3.u_buffer1.u_macro/clk`` at +33.2 ps.

This document is generated by ``scripts/skew_table.py`` from
``constraints/skew_schedule.tsv``, from the clock skew check of run route-r3
(``build/own_checks/route-r3/clock_skew/func/SS``,
``build/own_checks/route-r3/clock_skew/func/FF``) and from the top's database
(``build/bonaire_hsm/8_final.def``), which expands the schedule's patterns into
pins. It is written again by ``make skew-table`` and is not edited by hand.
