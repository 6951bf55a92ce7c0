Skew schedule
=============

The clock pins below are moved from the mean clock arrival of the registers on
purpose. Offsets are against the mean arrival of the ``core_clk`` and
``cfg_clk`` register clock pins over the whole hierarchy, the partitions' and
the scheduled registers included, with negative values earlier. Measured
offsets are from flat timing of the routed top and its partitions with
extracted parasitics, in ``func`` mode at the SS and FF corners. The register
mean is 371.2 ps at SS and 226.5 ps at FF. The offsets are planned at SS. The
tree is faster at FF, by a ratio that depends on each branch's share of wire,
so each FF offset is the SS offset scaled by the SS-to-FF ratio of the pin's
own branch, as measured once on release 1.1's routed tree and written into the
schedule as a number: the FF offset of the branch's start (the register mean,
or the ``cfg_clk`` gate for ``cfg_clk_out``) plus the ratio times the branch's
SS delay, rounded to the nearest picosecond. Each scheduled pin must land
within 15 ps of its plan at each corner, and the other ``core_clk`` and
``cfg_clk`` registers within 100 ps of each other.

+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| clock pin                                | planned  | measured | planned  | measured | skew target                    | path and reason                              |
|                                          | SS (ps)  | SS (ps)  | FF (ps)  | FF (ps)  |                                |                                              |
+==========================================+==========+==========+==========+==========+================================+==============================================+
| ``u_hit_store0.u_buffer0.u_macro/clk``   | -80      | -82.4    | -48      | -59.2    | Excepted from the 100 ps skew, | **join loop**. Moves slack from half A into  |
|                                          |          |          |          |          | held within 15 ps of its       | half B, and adds to the macro input hold of  |
|                                          |          |          |          |          | offset.                        | 50 ps. Release-r3 with the clock 80 ps early |
|                                          |          |          |          |          |                                | at SS: address setup 89.7 ps and read-data   |
|                                          |          |          |          |          |                                | setup 60.7 ps at the worst hit store at SS,  |
|                                          |          |          |          |          |                                | input hold 25.6 ps at FF.                    |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store0.u_buffer1.u_macro/clk``   |          | -81.3    |          | -57.5    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store1.u_buffer0.u_macro/clk``   |          | -69.5    |          | -60.1    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store1.u_buffer1.u_macro/clk``   |          | -82.7    |          | -53.3    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store2.u_buffer0.u_macro/clk``   |          | -88.3    |          | -57.0    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store2.u_buffer1.u_macro/clk``   |          | -75.7    |          | -59.4    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store3.u_buffer0.u_macro/clk``   |          | -80.1    |          | -51.4    |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_hit_store3.u_buffer1.u_macro/clk``   |          | -84.2    |          | -60.9    |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_request_queue0.u_fifo.u_macro/rclk`` | 0        | -3.0     | 0        | -1.1     | Excepted from the 100 ps skew, | **request queue**. At the mean, since both   |
| ``u_request_queue0.u_fifo.u_macro/wclk`` |          |          |          |          | held within 15 ps of its       | sides are tight: the write and read inputs   |
|                                          |          |          |          |          | offset.                        | come from the capture flops and through the  |
|                                          |          |          |          |          |                                | classifier after the head register and had   |
|                                          |          |          |          |          |                                | 34.6 ps of setup at SS on release-r3, so an  |
|                                          |          |          |          |          |                                | earlier clock would cost them, and their     |
|                                          |          |          |          |          |                                | input hold at FF was 11.8 ps, so a later one |
|                                          |          |          |          |          |                                | would cost that. The read data had 383.8 ps  |
|                                          |          |          |          |          |                                | of setup at SS.                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/rclk`` |          | +7.9     |          | +3.6     |                                |                                              |
| ``u_request_queue1.u_fifo.u_macro/wclk`` |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/rclk`` |          | +8.3     |          | +4.2     |                                |                                              |
| ``u_request_queue2.u_fifo.u_macro/wclk`` |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/rclk`` |          | -0.2     |          | -5.6     |                                |                                              |
| ``u_request_queue3.u_fifo.u_macro/wclk`` |          |          |          |          |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_result_queue0.u_fifo.u_macro/rclk``  | -20      | -16.0    | -12      | -23.5    | Excepted from the 100 ps skew, | **result queue**. Early, for the macro input |
| ``u_result_queue0.u_fifo.u_macro/wclk``  |          |          |          |          | held within 15 ps of its       | hold of 50 ps at FF, where the write data    |
|                                          |          |          |          |          | offset.                        | and address kept only 7.4 ps on release-r3   |
|                                          |          |          |          |          |                                | with the clock 12 ps late. An earlier clock  |
|                                          |          |          |          |          |                                | lengthens that hold and costs only the       |
|                                          |          |          |          |          |                                | inputs' setup at SS, which was 247.7 ps or   |
|                                          |          |          |          |          |                                | more there, while the read data gain.        |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/rclk``  |          | -18.4    |          | -16.2    |                                |                                              |
| ``u_result_queue1.u_fifo.u_macro/wclk``  |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/rclk``  |          | -20.0    |          | -17.3    |                                |                                              |
| ``u_result_queue2.u_fifo.u_macro/wclk``  |          |          |          |          |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/rclk``  |          | -27.9    |          | -22.8    |                                |                                              |
| ``u_result_queue3.u_fifo.u_macro/wclk``  |          |          |          |          |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_layer0/core_clk``                    | -120     | -14.3    | -72      | +0.5     | Its 992 registers count in the | **partition core_clk pin**. Tapped earlier   |
|                                          |          |          |          |          | 100 ps skew. Measured is their | by the partition core_clk insertion, so its  |
|                                          |          |          |          |          | mean offset, planned 0.        | registers land at the top registers mean.    |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_layer1/core_clk``                    |          | +3.7     |          | -5.5     |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_layer2/core_clk``                    |          | -2.3     |          | -9.3     |                                |                                              |
+------------------------------------------+          +----------+          +----------+                                |                                              |
| ``u_layer3/core_clk``                    |          | +11.2    |          | +14.1    |                                |                                              |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``u_clock_reset.u_cfg_gate.u_icg/CLK``   | -125     | -128.8   | -89      | -82.3    | A tree pin, held within 15 ps  | **cfg_clk gate**. Tapped earlier by the      |
|                                          |          |          |          |          | of its offset. The registers   | depth of the cfg_clk branch below it, so the |
|                                          |          |          |          |          | below it count in the 100 ps   | AXI4-Lite registers land at the core_clk     |
|                                          |          |          |          |          | skew.                          | registers mean and the paths between the two |
|                                          |          |          |          |          |                                | clocks see no skew. The branch below the     |
|                                          |          |          |          |          |                                | gate scaled 0.71 from SS to FF on            |
|                                          |          |          |          |          |                                | release-r3's routed tree.                    |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+
| ``cfg_clk_out``                          | 0        | -3.9     | -13      | -12.4    | A port, held within 15 ps of   | **forwarded clock**. Driven from a leaf of   |
|                                          |          |          |          |          | its offset.                    | the cfg_clk tree balanced to the AXI4-Lite   |
|                                          |          |          |          |          |                                | registers. Its branch from the gate was      |
|                                          |          |          |          |          |                                | 137.8 ps at SS and 75.4 ps at FF on          |
|                                          |          |          |          |          |                                | release-r3's routed tree, so at FF it lands  |
|                                          |          |          |          |          |                                | at the gate's FF offset plus 0.55 times that |
|                                          |          |          |          |          |                                | SS branch.                                   |
+------------------------------------------+----------+----------+----------+----------+--------------------------------+----------------------------------------------+

The 100 ps skew is taken over 9,647 ``core_clk`` and ``cfg_clk`` register clock
pins. The 16 macro clock pins that the schedule moves and the 42 scheduled
registers below are excepted from it, because their offsets are intended, and
each is held to its offset instead. The 10,376 link clock registers are outside
it, because each link clock is asynchronous to ``core_clk``. They are held only
to the insertion limit.

A FIFO macro's two clock pins share one net from their offset buffer. The clock
skew check lists only ``rclk`` among them, which stands for both.

A partition's ``core_clk`` pin is not a register. Its offset is the partition's
internal insertion, so that the partition's registers land at the register
mean, and the table gives their mean offset.

At SS, every measured pin lies within 15 ps of the plan at SS.

At FF, every measured pin lies within 15 ps of the plan at FF.

Scheduled registers
-------------------

The closing passes of the top include a useful-skew pass, which clocks later
the registers whose data input misses 15 ps of setup at SS where their own
output paths and their hold leave room. Each such register is clocked through
one or two buffers of its own, fed from the leaf net that clocked it before, so
its offset is counted from the input of its first buffer rather than from the
register mean. The offset planned at SS is the buffers' delay as the pass saw
it when it placed them, in its own view and without the buffers' wires. The
offset at FF is the delay of the same buffers measured on the routed database
of the build that ran the pass. Both are written into the schedule as numbers
(``flow/skew_registers.tsv``). Each register must land within 15 ps of its
offset at both corners, behind the leaf and buffers listed. The path that a
register serves ends at its own data input (pin ``D``, clock pin ``CLK``). The
table gives the path's worst startpoint with its setup slack at SS before and
after the pass, and the worst setup slack at SS of the paths that the register
launches after the pass, both in the pass's view.

+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| register                                                  | leaf and buffers             | planned  | measured | planned  | measured | path: startpoint, setup slack at SS before and  | output   |
|                                                           |                              | SS (ps)  | SS (ps)  | FF (ps)  | FF (ps)  | after (ps)                                      | slack    |
|                                                           |                              |          |          |          |          |                                                 | (ps)     |
+===========================================================+==============================+==========+==========+==========+==========+=================================================+==========+
| ``u_hit_store0.order_more[0][1]$_SDFFE_PP0P_``            | ``clknet_leaf_228_core_clk``, | +33.0    | +34.6    | +19.2    | +19.2    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +204.6   |
|                                                           | ``useful_skew_4``            |          |          |          |          | -5.6 to +15.7                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[0][6]$_SDFFE_PP0P_``            |                              | +33.0    | +34.6    | +19.2    | +19.2    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +263.7   |
|                                                           |                              |          |          |          |          | -2.7 to +14.9                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[0][2]$_SDFFE_PP0P_``            | ``clknet_leaf_228_core_clk``, | +63.9    | +71.7    | +40.1    | +40.1    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +142.5   |
|                                                           | ``useful_skew_4``,           |          |          |          |          | -22.2 to +23.1                                  |          |
|                                                           | ``useful_skew_71``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[0][3]$_SDFFE_PP0P_``            |                              | +63.9    | +71.9    | +40.2    | +40.2    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +125.2   |
|                                                           |                              |          |          |          |          | -24.0 to +23.7                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[0][4]$_SDFFE_PP0P_``            |                              | +63.9    | +72.0    | +40.4    | +40.4    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +205.9   |
|                                                           |                              |          |          |          |          | -8.3 to +36.2                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[0][5]$_SDFFE_PP0P_``            |                              | +63.9    | +72.1    | +40.5    | +40.5    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +203.2   |
|                                                           |                              |          |          |          |          | -19.9 to +27.6                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[0][7]$_SDFFE_PP0P_``            |                              | +63.9    | +72.2    | +40.5    | +40.5    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +237.7   |
|                                                           |                              |          |          |          |          | -16.5 to +30.9                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[2][6]$_SDFFE_PP0P_``            |                              | +63.9    | +71.7    | +40.0    | +40.0    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +304.4   |
|                                                           |                              |          |          |          |          | -37.0 to +12.7                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[2][7]$_SDFFE_PP0P_``            |                              | +63.9    | +71.8    | +40.1    | +40.1    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +309.2   |
|                                                           |                              |          |          |          |          | -44.5 to +4.7                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[14]$_SDFF_PP0_``                             | ``clknet_leaf_75_core_clk``, | +34.0    | +36.5    | +20.4    | +20.4    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +424.8   |
|                                                           | ``useful_skew_8``            |          |          |          |          | -19.7 to +5.0                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[15]$_SDFF_PP0_``                             |                              | +34.0    | +36.4    | +20.3    | +20.3    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +391.4   |
|                                                           |                              |          |          |          |          | -29.7 to -7.1                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[62]$_SDFF_PP0_``                             |                              | +34.0    | +36.5    | +20.4    | +20.4    | ``u_join_engine3.read_pointer[0]$_SDFFE_PP0P_/QN``, | +445.2   |
|                                                           |                              |          |          |          |          | +12.0 to +37.4                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[63]$_SDFF_PP0_``                             |                              | +34.0    | +36.5    | +20.4    | +20.4    | ``u_join_engine3.read_pointer[0]$_SDFFE_PP0P_/QN``, | +396.7   |
|                                                           |                              |          |          |          |          | +2.1 to +25.4                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[1][1]$_SDFFE_PP0P_``            | ``clknet_leaf_229_core_clk``, | +35.8    | +40.8    | +22.7    | +22.7    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +203.0   |
|                                                           | ``useful_skew_12``           |          |          |          |          | +12.6 to +36.1                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[2][1]$_SDFFE_PP0P_``            |                              | +35.8    | +40.4    | +22.4    | +22.4    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +306.9   |
|                                                           |                              |          |          |          |          | +2.7 to +29.3                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[2][2]$_SDFFE_PP0P_``            |                              | +35.8    | +40.5    | +22.4    | +22.4    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +312.0   |
|                                                           |                              |          |          |          |          | +0.7 to +26.9                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[2][3]$_SDFFE_PP0P_``            |                              | +35.8    | +40.4    | +22.3    | +22.3    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +374.6   |
|                                                           |                              |          |          |          |          | -5.5 to +20.6                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[2][4]$_SDFFE_PP0P_``            |                              | +35.8    | +40.5    | +22.4    | +22.4    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +322.8   |
|                                                           |                              |          |          |          |          | -3.6 to +20.1                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[3][6]$_SDFFE_PP0P_``            |                              | +35.8    | +40.7    | +22.7    | +22.7    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +270.4   |
|                                                           |                              |          |          |          |          | +9.8 to +34.0                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[2][5]$_SDFFE_PP0P_``            | ``clknet_leaf_229_core_clk``, | +63.5    | +70.4    | +39.2    | +39.2    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +303.3   |
|                                                           | ``useful_skew_12``,          |          |          |          |          | -25.7 to +23.2                                  |          |
|                                                           | ``useful_skew_78``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[45]$_SDFF_PP0_``                             | ``clknet_leaf_34_core_clk``, | +32.8    | +34.1    | +19.0    | +19.0    | ``u_join_engine2.read_pointer[0]$_SDFFE_PP0P_/QN``, | +428.7   |
|                                                           | ``useful_skew_16``           |          |          |          |          | -8.5 to +15.9                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[46]$_SDFF_PP0_``                             | ``clknet_leaf_34_core_clk``, | +59.4    | +61.8    | +34.9    | +34.9    | ``u_join_engine2.read_pointer[0]$_SDFFE_PP0P_/QN``, | +390.0   |
|                                                           | ``useful_skew_16``,          |          |          |          |          | -13.8 to +33.5                                  |          |
|                                                           | ``useful_skew_82``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[47]$_SDFF_PP0_``                             |                              | +59.4    | +61.8    | +34.9    | +34.9    | ``u_join_engine2.read_pointer[0]$_SDFFE_PP0P_/QN``, | +370.8   |
|                                                           |                              |          |          |          |          | -20.9 to +23.6                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[10]$_SDFF_PP0_``                             | ``clknet_leaf_74_core_clk``, | +33.7    | +35.8    | +20.2    | +20.2    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +394.6   |
|                                                           | ``useful_skew_20``           |          |          |          |          | +7.0 to +28.6                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[11]$_SDFF_PP0_``                             |                              | +33.7    | +35.7    | +20.1    | +20.1    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +445.2   |
|                                                           |                              |          |          |          |          | -2.4 to +21.4                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[12]$_SDFF_PP0_``                             |                              | +33.7    | +35.8    | +20.2    | +20.2    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +412.3   |
|                                                           |                              |          |          |          |          | -7.2 to +17.0                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[13]$_SDFF_PP0_``                             | ``clknet_leaf_74_core_clk``, | +60.3    | +63.1    | +36.0    | +36.0    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +394.2   |
|                                                           | ``useful_skew_20``,          |          |          |          |          | -13.1 to +33.8                                  |          |
|                                                           | ``useful_skew_95``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.req_ready$_DFF_P_``                    | ``clknet_leaf_57_core_clk``, | +23.0    | +23.5    | +12.5    | +12.5    | ``req_valid[3]``, +0.7 to +10.8                 | +36.2    |
|                                                           | ``useful_skew_24``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.write_pointer[5]$_SDFFE_PP0P_``        | ``clock_split_1_clk``,       | +27.1    | +28.1    | +14.9    | +14.9    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +110.0   |
|                                                           | ``useful_skew_31``           |          |          |          |          | +5.8 to +8.4                                    |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_count[0]$_SDFF_PP0_``                | ``clknet_leaf_227_core_clk``, | +31.1    | +32.2    | +18.6    | +18.6    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +147.3   |
|                                                           | ``useful_skew_35``           |          |          |          |          | +8.2 to +27.7                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_empty[0]$_SDFFE_PP1P_``              |                              | +31.1    | +32.2    | +18.6    | +18.6    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +126.2   |
|                                                           |                              |          |          |          |          | +12.8 to +29.9                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_count[2]$_SDFF_PP0_``                | ``clock_split_5_clk``,       | +33.9    | +35.1    | +19.7    | +19.7    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +196.2   |
|                                                           | ``useful_skew_39``           |          |          |          |          | +10.9 to +28.5                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``result_data[133]$_SDFF_PP0_``                           | ``clknet_leaf_172_core_clk``, | +31.4    | +32.1    | +18.3    | +18.3    | ``u_hit_store1.u_buffer0.u_macro/rd_out[27]``,  | +698.1   |
|                                                           | ``useful_skew_43``           |          |          |          |          | +12.1 to +32.9                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``event_tag[29]$_DFFE_PP_``                               | ``clknet_leaf_7_core_clk``,  | +32.9    | +33.3    | +18.4    | +18.4    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +112.4   |
|                                                           | ``useful_skew_47``           |          |          |          |          | +12.6 to +34.8                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``result_data[128]$_SDFF_PP0_``                           | ``clknet_leaf_173_core_clk``, | +31.9    | +33.1    | +18.6    | +18.6    | ``u_hit_store1.u_buffer0.u_macro/rd_out[27]``,  | +714.4   |
|                                                           | ``useful_skew_51``           |          |          |          |          | +14.2 to +36.0                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``result_data[129]$_SDFF_PP0_``                           |                              | +31.9    | +33.1    | +18.6    | +18.6    | ``u_hit_store1.u_buffer0.u_macro/rd_out[27]``,  | +721.4   |
|                                                           |                              |          |          |          |          | +13.3 to +34.4                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.u_fifo.write_address[2]$_SDFFE_PP0P_`` | ``clknet_leaf_61_core_clk``, | +30.2    | +31.2    | +18.2    | +18.2    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +71.4    |
|                                                           | ``useful_skew_55``           |          |          |          |          | +13.4 to +32.9                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_join_engine1.current_matched$_DFF_P_``                | ``clknet_leaf_70_core_clk``, | +34.3    | +34.7    | +18.9    | +18.9    | ``u_hit_store1.u_buffer0.u_macro/rd_out[31]``,  | +239.8   |
|                                                           | ``useful_skew_59``           |          |          |          |          | +13.7 to +38.9                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_join_engine1.run_matched$_DFF_P_``                    | ``clknet_leaf_73_core_clk``, | +34.7    | +35.1    | +19.6    | +19.6    | ``u_hit_store1.u_buffer0.u_macro/rd_out[31]``,  | +42.8    |
|                                                           | ``useful_skew_63``           |          |          |          |          | +13.7 to +34.9                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue0.req_ready$_DFF_P_``                    | ``clknet_leaf_14_core_clk``, | +33.0    | +32.5    | +18.1    | +18.1    | ``req_valid[0]``, +14.7 to +35.6                | +97.8    |
|                                                           | ``useful_skew_67``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_hit_store0.order_more[3][7]$_SDFFE_PP0P_``            | ``clknet_leaf_228_core_clk``, | +31.3    | +31.6    | +18.2    | +18.2    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +309.2   |
|                                                           | ``useful_skew_99``           |          |          |          |          | +16.6 to +35.8                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[9]$_SDFF_PP0_``                              | ``clknet_leaf_74_core_clk``, | +31.3    | +31.7    | +17.8    | +17.8    | ``u_join_engine0.read_pointer[0]$_SDFFE_PP0P_/QN``, | +493.8   |
|                                                           | ``useful_skew_103``          |          |          |          |          | +16.0 to +38.3                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+

Without the scheduled registers the ``core_clk`` skew over 9,647 register clock
pins is 53.7 ps at SS and 56.4 ps at FF. With the 42 registers counted it would
be 89.9 ps and 64.7 ps.

The latest of them at SS, ``tag_errors[13]$_SDFF_PP0_``, is 67.2 ps after the
register mean.

At SS, every scheduled register lies within 15 ps of its offset, the farthest
8.3 ps from it.

At FF, every scheduled register lies within 15 ps of its offset, the farthest
0.0 ps from it.

This document is generated by ``scripts/skew_table.py`` from
``constraints/skew_schedule.tsv`` and ``flow/skew_registers.tsv``, from the
clock skew check of run release-r9 (``build/own_checks/clock_skew/func/SS``,
``build/own_checks/clock_skew/func/FF``) and from the top's database
(``build/bonaire_hsm/8_final.def``), which expands the schedule's patterns into
pins. It is written again by ``make skew-table`` and is not edited by hand.
