Skew schedule
=============

The clock pins below are moved from the mean clock arrival of the registers on
purpose. Offsets are against the mean arrival of the unscheduled ``core_clk``
and ``cfg_clk`` register clock pins over the whole hierarchy, the partitions'
included, with negative values earlier. Measured offsets are from flat timing
of the routed top and its partitions with extracted parasitics, in ``func``
mode at the SS and FF corners. The register mean is 371.0 ps at SS and 225.4 ps
at FF. The offsets are planned at SS. The tree is faster at FF, by a ratio that
depends on each branch's share of wire, so each FF offset is the SS offset
scaled by the SS-to-FF ratio of the pin's own branch, as measured once on
release 1.1's routed tree and written into the schedule as a number: the FF
offset of the branch's start (the register mean, or the ``cfg_clk`` gate for
``cfg_clk_out``) plus the ratio times the branch's SS delay, rounded to the
nearest picosecond. Each scheduled pin must land within 15 ps of its plan at
each corner, and the other ``core_clk`` and ``cfg_clk`` registers within 100 ps
of each other.

+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| clock pin                                | planned  | measured | planned  | measured | skew target                    | path and reason                              |
|                                          | SS (ps)  | SS (ps)  | FF (ps)  | FF (ps)  |                                |                                              |
+==========================================+==========+==========+==========+==========+================================+==============================================+
| ``u_hit_store0.u_buffer0.u_macro/clk``   | -80      | -73.0    | -48      | -55.2    | Excepted from the 100 ps skew, | **join loop**. Moves slack from half A into  |
|                                          |          |          |          |          | held within 15 ps of its       | half B, and adds to the macro input hold of  |
|                                          |          |          |          |          | offset.                        | 50 ps. Release-r3 with the clock 80 ps early |
|                                          |          |          |          |          |                                | at SS: address setup 89.7 ps and read-data   |
|                                          |          |          |          |          |                                | setup 60.7 ps at the worst hit store at SS,  |
|                                          |          |          |          |          |                                | input hold 25.6 ps at FF.                    |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store0.u_buffer1.u_macro/clk``   |          | -74.3    |          | -53.5    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store1.u_buffer0.u_macro/clk``   |          | -70.2    |          | -55.4    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store1.u_buffer1.u_macro/clk``   |          | -73.4    |          | -52.5    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store2.u_buffer0.u_macro/clk``   |          | -78.5    |          | -51.9    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store2.u_buffer1.u_macro/clk``   |          | -67.2    |          | -55.5    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store3.u_buffer0.u_macro/clk``   |          | -54.5    |          | -40.6    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store3.u_buffer1.u_macro/clk``   |          | -71.9    |          | -55.4    |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_request_queue0.u_fifo.u_macro/rclk`` | 0        | +9.5     | 0        | -5.1     | Excepted from the 100 ps skew, | **request queue**. At the mean, since both   |
| ``u_request_queue0.u_fifo.u_macro/wclk`` |          |          |          |          | held within 15 ps of its       | sides are tight: the write and read inputs   |
|                                          |          |          |          |          | offset.                        | come from the capture flops and through the  |
|                                          |          |          |          |          |                                | classifier after the head register and had   |
|                                          |          |          |          |          |                                | 34.6 ps of setup at SS on release-r3, so an  |
|                                          |          |          |          |          |                                | earlier clock would cost them, and their     |
|                                          |          |          |          |          |                                | input hold at FF was 11.8 ps, so a later one |
|                                          |          |          |          |          |                                | would cost that. The read data had 383.8 ps  |
|                                          |          |          |          |          |                                | of setup at SS.                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/rclk`` |          | +3.3     |          | +3.5     |                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/wclk`` |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/rclk`` |          | +4.2     |          | -5.5     |                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/wclk`` |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/rclk`` |          | +7.6     |          | -7.3     |                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/wclk`` |          |          |          |          |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_result_queue0.u_fifo.u_macro/rclk``  | -20      | -15.5    | -12      | -18.0    | Excepted from the 100 ps skew, | **result queue**. Early, for the macro input |
| ``u_result_queue0.u_fifo.u_macro/wclk``  |          |          |          |          | held within 15 ps of its       | hold of 50 ps at FF, where the write data    |
|                                          |          |          |          |          | offset.                        | and address kept only 7.4 ps on release-r3   |
|                                          |          |          |          |          |                                | with the clock 12 ps late. An earlier clock  |
|                                          |          |          |          |          |                                | lengthens that hold and costs only the       |
|                                          |          |          |          |          |                                | inputs' setup at SS, which was 247.7 ps or   |
|                                          |          |          |          |          |                                | more there, while the read data gain.        |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/rclk``  |          | -10.0    |          | -13.8    |                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/wclk``  |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/rclk``  |          | -7.9     |          | -13.0    |                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/wclk``  |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/rclk``  |          | +1.0     |          | -6.1     |                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/wclk``  |          |          |          |          |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_layer0/core_clk``                    | -120     | -5.1     | -72      | -3.1     | Its 983 registers count in the | **partition core_clk pin**. Tapped earlier   |
|                                          |          |          |          |          | 100 ps skew. Measured is their | by the partition core_clk insertion, so its  |
|                                          |          |          |          |          | mean offset, planned 0.        | registers land at the top registers mean.    |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_layer1/core_clk``                    |          | +1.8     |          | -5.4     |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_layer2/core_clk``                    |          | +11.7    |          | -6.2     |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_layer3/core_clk``                    |          | +0.4     |          | -2.4     |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_clock_reset.u_cfg_gate.u_icg/CLK``   | -125     | -130.5   | -89      | -82.8    | A tree pin, held within 15 ps  | **cfg_clk gate**. Tapped earlier by the      |
|                                          |          |          |          |          | of its offset. The registers   | depth of the cfg_clk branch below it, so the |
|                                          |          |          |          |          | below it count in the 100 ps   | AXI4-Lite registers land at the core_clk     |
|                                          |          |          |          |          | skew.                          | registers mean and the paths between the two |
|                                          |          |          |          |          |                                | clocks see no skew. The branch below the     |
|                                          |          |          |          |          |                                | gate scaled 0.71 from SS to FF on            |
|                                          |          |          |          |          |                                | release-r3's routed tree.                    |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``cfg_clk_out``                          | 0        | +10.7    | -13      | -14.9    | A port, held within 15 ps of   | **forwarded clock**. Driven from a leaf of   |
|                                          |          |          |          |          | its offset.                    | the cfg_clk tree balanced to the AXI4-Lite   |
|                                          |          |          |          |          |                                | registers. Its branch from the gate was      |
|                                          |          |          |          |          |                                | 137.8 ps at SS and 75.4 ps at FF on          |
|                                          |          |          |          |          |                                | release-r3's routed tree, so at FF it lands  |
|                                          |          |          |          |          |                                | at the gate's FF offset plus 0.55 times that |
|                                          |          |          |          |          |                                | SS branch.                                   |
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

At SS, 2 of 18 measured pins lie more than 15 ps from the plan at SS:
``u_hit_store3.u_buffer0.u_macro/clk`` at +25.5 ps,
``u_result_queue3.u_fifo.u_macro/rclk`` at +21.0 ps.

At FF, every measured pin lies within 15 ps of the plan at FF.

This document is generated by ``scripts/skew_table.py`` from
``constraints/skew_schedule.tsv``, from the clock skew check of run release-r6
(``build/own_checks/clock_skew/func/SS``,
``build/own_checks/clock_skew/func/FF``) and from the top's database
(``build/bonaire_hsm/8_final.def``), which expands the schedule's patterns into
pins. It is written again by ``make skew-table`` and is not edited by hand.
