Skew schedule
=============

The clock pins below are moved from the mean clock arrival of the registers on
purpose. Offsets are against the mean arrival of the ``core_clk`` and
``cfg_clk`` register clock pins over the whole hierarchy, the partitions' and
the scheduled registers included, with negative values earlier. Measured
offsets are from flat timing of the routed top and its partitions with
extracted parasitics, in ``func`` mode at the SS and FF corners. The register
mean is 371.0 ps at SS and 225.4 ps at FF. The offsets are planned at SS. The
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

The 100 ps skew is taken over 9,289 ``core_clk`` and ``cfg_clk`` register clock
pins. The 16 macro clock pins that the schedule moves and the 47 scheduled
registers below are excepted from it, because their offsets are intended, and
each is held to its offset instead. The 10,376 link clock registers are outside
it, because each link clock is asynchronous to ``core_clk``. They are held only
to the insertion limit.

A FIFO macro's two clock pins share one net from their offset buffer. The clock
skew check lists only ``rclk`` among them, which stands for both.

A partition's ``core_clk`` pin is not a register. Its offset is the partition's
internal insertion, so that the partition's registers land at the register
mean, and the table gives their mean offset.

At SS, 2 of 18 measured pins lie more than 15 ps from the plan at SS:
``u_hit_store3.u_buffer0.u_macro/clk`` at +25.5 ps,
``u_result_queue3.u_fifo.u_macro/rclk`` at +21.0 ps.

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
(``flow/skew_registers.tsv``). Each register must land within 15 ps of
its offset at both corners, behind the leaf and buffers listed. The path that a
register serves ends at its own data input (pin ``D``, clock pin ``CLK``). The
table gives the path's worst startpoint with its setup slack at SS before and
after the pass, and the worst setup slack at SS of the paths that the register
launches after the pass, both in the pass's view.

+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| register                                                  | leaf and buffers             | planned  | measured | planned  | measured | path: startpoint, setup slack at SS before and  | output   |
|                                                           |                              | SS (ps)  | SS (ps)  | FF (ps)  | FF (ps)  | after (ps)                                      | slack    |
|                                                           |                              |          |          |          |          |                                                 | (ps)     |
+===========================================================+==============================+==========+==========+==========+==========+=================================================+==========+
| ``u_request_queue2.read_pointer[2]$_SDFFE_PP0P_``         | ``clknet_leaf_55_core_clk``, | +37.2    | +41.3    | +23.0    | +23.0    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +228.2   |
|                                                           | ``useful_skew_4``            |          |          |          |          | +3.1 to +23.6                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.write_pointer[5]$_SDFFE_PP0P_``        |                              | +37.2    | +41.4    | +23.1    | +23.1    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +207.7   |
|                                                           |                              |          |          |          |          | -2.2 to +15.1                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.read_pointer[3]$_SDFFE_PP0P_``         | ``clknet_leaf_55_core_clk``, | +65.1    | +70.9    | +39.9    | +39.9    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +198.0   |
|                                                           | ``useful_skew_4``,           |          |          |          |          | -9.1 to +34.9                                   |          |
|                                                           | ``useful_skew_60``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.read_pointer[4]$_SDFFE_PP0P_``         |                              | +65.1    | +70.9    | +39.9    | +39.9    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +219.6   |
|                                                           |                              |          |          |          |          | -17.1 to +27.7                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.read_pointer[5]$_SDFFE_PP0P_``         |                              | +65.1    | +70.9    | +39.9    | +39.9    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +248.3   |
|                                                           |                              |          |          |          |          | -11.8 to +27.7                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[63]$_SDFF_PP0_``                             | ``clknet_leaf_66_core_clk``, | +50.6    | +51.5    | +28.6    | +28.6    | ``_49275_/QN``, -14.2 to +23.1                  | +385.6   |
|                                                           | ``useful_skew_8``,           |          |          |          |          |                                                 |          |
|                                                           | ``useful_skew_64``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.read_pointer[3]$_SDFFE_PP0P_``         | ``clknet_leaf_53_core_clk``, | +38.2    | +41.1    | +22.1    | +22.1    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +175.8   |
|                                                           | ``useful_skew_12``           |          |          |          |          | +4.6 to +31.2                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.read_pointer[4]$_SDFFE_PP0P_``         |                              | +38.2    | +41.1    | +22.0    | +22.0    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +255.9   |
|                                                           |                              |          |          |          |          | +1.5 to +28.2                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.u_fifo.write_address[3]$_SDFFE_PP0P_`` |                              | +38.2    | +41.2    | +22.1    | +22.1    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +72.4    |
|                                                           |                              |          |          |          |          | +8.2 to +34.6                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.write_pointer[5]$_SDFFE_PP0P_``        |                              | +38.2    | +41.0    | +22.0    | +22.0    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +264.2   |
|                                                           |                              |          |          |          |          | +9.4 to +35.3                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.read_pointer[5]$_SDFFE_PP0P_``         | ``clknet_leaf_53_core_clk``, | +65.2    | +69.4    | +38.1    | +38.1    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +242.8   |
|                                                           | ``useful_skew_12``,          |          |          |          |          | -11.9 to +34.1                                  |          |
|                                                           | ``useful_skew_68``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[60]$_SDFF_PP0_``                             | ``clknet_leaf_64_core_clk``, | +33.3    | +34.7    | +19.4    | +19.4    | ``_49275_/QN``, +11.5 to +34.5                  | +398.7   |
|                                                           | ``useful_skew_16``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[61]$_SDFF_PP0_``                             | ``clknet_leaf_64_core_clk``, | +59.9    | +62.6    | +35.5    | +35.5    | ``_49275_/QN``, -11.8 to +34.9                  | +380.5   |
|                                                           | ``useful_skew_16``,          |          |          |          |          |                                                 |          |
|                                                           | ``useful_skew_72``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``tag_errors[62]$_SDFF_PP0_``                             |                              | +59.9    | +62.6    | +35.5    | +35.5    | ``_49275_/QN``, -10.4 to +36.5                  | +421.9   |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[0]$_DFFE_PP_``                    | ``clknet_leaf_48_core_clk``, | +38.6    | +44.9    | +24.1    | +24.1    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +66.7    |
|                                                           | ``useful_skew_20``           |          |          |          |          | +7.6 to +27.7                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[3]$_DFFE_PP_``                    |                              | +38.6    | +45.4    | +24.6    | +24.6    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +104.9   |
|                                                           |                              |          |          |          |          | +6.5 to +32.5                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[6]$_DFFE_PP_``                    |                              | +38.6    | +45.3    | +24.4    | +24.4    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +104.3   |
|                                                           |                              |          |          |          |          | +8.2 to +27.5                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[8]$_DFFE_PP_``                    |                              | +38.6    | +44.7    | +23.9    | +23.9    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +99.8    |
|                                                           |                              |          |          |          |          | +10.3 to +30.2                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[10]$_DFFE_PP_``                   |                              | +38.6    | +44.9    | +24.1    | +24.1    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +80.4    |
|                                                           |                              |          |          |          |          | -3.6 to +18.4                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[11]$_DFFE_PP_``                   |                              | +38.6    | +44.9    | +24.0    | +24.0    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +91.0    |
|                                                           |                              |          |          |          |          | +11.9 to +31.7                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[5]$_DFFE_PP_``                    | ``clknet_leaf_14_core_clk``, | +34.0    | +36.2    | +20.0    | +20.0    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +38.6    |
|                                                           | ``useful_skew_24``           |          |          |          |          | -0.4 to +22.7                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[10]$_DFFE_PP_``                   |                              | +34.0    | +36.2    | +20.1    | +20.1    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +40.2    |
|                                                           |                              |          |          |          |          | +7.3 to +26.7                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[27]$_DFFE_PP_``                   |                              | +34.0    | +36.3    | +20.1    | +20.1    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +506.1   |
|                                                           |                              |          |          |          |          | +11.1 to +34.7                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[23]$_DFFE_PP_``                   | ``clknet_leaf_54_core_clk``, | +37.5    | +38.9    | +21.4    | +21.4    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +546.1   |
|                                                           | ``useful_skew_28``           |          |          |          |          | +2.5 to +21.5                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[25]$_DFFE_PP_``                   |                              | +37.5    | +38.8    | +21.3    | +21.3    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +582.6   |
|                                                           |                              |          |          |          |          | +7.1 to +25.8                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[26]$_DFFE_PP_``                   |                              | +37.5    | +38.8    | +21.3    | +21.3    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +602.7   |
|                                                           |                              |          |          |          |          | +8.7 to +27.1                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[14]$_DFFE_PP_``                   | ``clknet_leaf_12_core_clk``, | +33.2    | +33.5    | +18.6    | +18.6    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +62.0    |
|                                                           | ``useful_skew_32``           |          |          |          |          | +5.4 to +25.4                                   |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[15]$_DFFE_PP_``                   | ``clknet_leaf_13_core_clk``, | +36.4    | +38.9    | +21.6    | +21.6    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +26.7    |
|                                                           | ``useful_skew_36``           |          |          |          |          | +8.3 to +29.7                                   |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[16]$_DFFE_PP_``                   |                              | +36.4    | +38.8    | +21.5    | +21.5    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +463.1   |
|                                                           |                              |          |          |          |          | +12.4 to +38.2                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[17]$_DFFE_PP_``                   |                              | +36.4    | +38.8    | +21.5    | +21.5    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +523.6   |
|                                                           |                              |          |          |          |          | +13.5 to +39.3                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[18]$_DFFE_PP_``                   |                              | +36.4    | +38.7    | +21.3    | +21.3    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +503.8   |
|                                                           |                              |          |          |          |          | +12.1 to +38.3                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[19]$_DFFE_PP_``                   |                              | +36.4    | +38.7    | +21.4    | +21.4    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +510.2   |
|                                                           |                              |          |          |          |          | +11.8 to +38.1                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head_end$_DFFE_PP_``                   |                              | +36.4    | +38.9    | +21.6    | +21.6    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +164.2   |
|                                                           |                              |          |          |          |          | +13.7 to +35.2                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[0]$_DFFE_PP_``                    | ``clknet_leaf_15_core_clk``, | +32.2    | +32.9    | +18.5    | +18.5    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +74.1    |
|                                                           | ``useful_skew_40``           |          |          |          |          | +10.0 to +28.9                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.capture_data[17]$_DFF_P_``             | ``clknet_leaf_52_core_clk``, | +33.4    | +36.3    | +20.5    | +20.5    | ``req_data[81]``, +14.8 to +35.3                | +521.8   |
|                                                           | ``useful_skew_44``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.capture_data[18]$_DFF_P_``             |                              | +33.4    | +36.3    | +20.5    | +20.5    | ``req_data[82]``, +14.3 to +34.6                | +432.8   |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.capture_data[19]$_DFF_P_``             |                              | +33.4    | +36.2    | +20.3    | +20.3    | ``req_data[83]``, +11.6 to +32.6                | +466.8   |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[7]$_DFFE_PP_``                    | ``clknet_leaf_47_core_clk``, | +32.5    | +33.5    | +18.9    | +18.9    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +73.8    |
|                                                           | ``useful_skew_48``           |          |          |          |          | +12.4 to +31.7                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[13]$_DFFE_PP_``                   | ``clknet_leaf_46_core_clk``, | +33.0    | +33.5    | +18.9    | +18.9    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +54.6    |
|                                                           | ``useful_skew_52``           |          |          |          |          | +14.6 to +32.8                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.head[15]$_DFFE_PP_``                   | ``clknet_leaf_45_core_clk``, | +34.2    | +34.6    | +19.1    | +19.1    | ``u_request_queue2.group_tag[0]$_DFFE_PP_/QN``, | +59.2    |
|                                                           | ``useful_skew_56``           |          |          |          |          | +14.8 to +35.4                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue2.capture_data[30]$_DFF_P_``             | ``clknet_leaf_52_core_clk``, | +31.9    | +33.8    | +19.1    | +19.1    | ``req_data[94]``, +15.5 to +34.1                | +628.1   |
|                                                           | ``useful_skew_76``           |          |          |          |          |                                                 |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.read_pointer[2]$_SDFFE_PP0P_``         | ``clknet_leaf_53_core_clk``, | +35.7    | +36.8    | +19.8    | +19.8    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +165.6   |
|                                                           | ``useful_skew_80``           |          |          |          |          | +15.6 to +40.6                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.u_fifo.write_address[4]$_SDFFE_PP0P_`` |                              | +35.7    | +36.8    | +19.7    | +19.7    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +153.3   |
|                                                           |                              |          |          |          |          | +15.6 to +40.2                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[1]$_DFFE_PP_``                    | ``clknet_leaf_13_core_clk``, | +33.8    | +34.6    | +19.3    | +19.3    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +66.5    |
|                                                           | ``useful_skew_84``           |          |          |          |          | +16.3 to +39.6                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[20]$_DFFE_PP_``                   |                              | +33.8    | +34.6    | +19.3    | +19.3    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +488.0   |
|                                                           |                              |          |          |          |          | +15.7 to +39.7                                  |          |
+-----------------------------------------------------------+                              +----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[26]$_DFFE_PP_``                   |                              | +33.8    | +34.7    | +19.3    | +19.3    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +490.9   |
|                                                           |                              |          |          |          |          | +15.7 to +39.6                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+
| ``u_request_queue3.head[6]$_DFFE_PP_``                    | ``clknet_leaf_14_core_clk``, | +32.7    | +33.4    | +18.5    | +18.5    | ``u_request_queue3.group_tag[3]$_DFFE_PP_/QN``, | +80.0    |
|                                                           | ``useful_skew_88``           |          |          |          |          | +15.6 to +33.3                                  |          |
+-----------------------------------------------------------+------------------------------+----------+----------+----------+----------+-------------------------------------------------+----------+

Without the scheduled registers the ``core_clk`` skew over 9,289 register clock
pins is 66.8 ps at SS and 59.6 ps at FF. With the 47 registers counted it would
be 98.0 ps and 70.3 ps.

The latest of them at SS, ``tag_errors[61]$_SDFF_PP0_``, is 65.1 ps after the
register mean.

At SS, every scheduled register lies within 15 ps of its offset, the farthest
6.8 ps from it.

At FF, every scheduled register lies within 15 ps of its offset, the farthest
0.0 ps from it.

This document is generated by ``scripts/skew_table.py`` from
``constraints/skew_schedule.tsv`` and ``flow/skew_registers.tsv``, from
the clock skew check of run release-r6
(``build/own_checks/release-r6/clock_skew/func/SS``,
``build/own_checks/release-r6/clock_skew/func/FF``) and from the top's database
(``build/bonaire_hsm/8_final.def``), which expands the schedule's patterns into
pins. It is written again by ``make skew-table`` and is not edited by hand.
