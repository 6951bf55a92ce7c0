Integration notes
=================

Bonaire-HSM is delivered as one hard block, ``bonaire_hsm``, that holds four
placed copies of the partition ``hsm_layer``, 16 memory macros and its own
power grid up to M9. It runs on ``core_clk`` at 1.12224 GHz, makes
``cfg_clk`` itself and forwards it on ``cfg_clk_out``, and takes one receiver
clock per layer. These notes give what the chip around it must provide and
what it gets at the pins. Ports, words and registers are specified in the
Bonaire-HSM interface specification, and the planned clock offsets inside the
block in the skew schedule.

These notes describe release 1.3. Its top and its four partitions are
rebuilt from an empty build folder at commit 63001db and signed off under
the release bars in every mode and corner, in one run (release-r9). The
open items are listed in the project overview (Bonaire-HSM, sections Status
and Open).
Release 1.2 (commit 7f356bb) had the same outline and pins, and release 1.1
(commit fe6ac46) the same partition and interfaces in a taller outline.

Tables that end with a source line are generated from the run that they name
and are written again for each release.

Pins
----

Signal pins sit on the block's edges, on M4 at the west and east edges and on
M5 at the north and south edges. The partition's pins are listed for the top's
own integration and for checking its abstract.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

The block is 378.00 x 117.99 um (44,600 um\ :sup:`2`) from release 1.2 on;
release 1.1 was 378.00 x 144.45 um. The four partitions stand in a row along
the south edge, the eight hit-store macros above them, and each edge's four
FIFOs as a block of two columns by two rows in the same band: at the west
edge the request FIFOs of layers 0 (outer) and 1 (inner) in the bottom row
and of layers 2 and 3 above them, and the result FIFOs so at the east edge.
The road requests enter at the west edge beside the four request queues, and
the results leave at the east edge beside the four result queues; each
FIFO's request or result pins lie within the height of its own row of the
block (73.44 to 90.24 um from the south edge for layers 0 and 1, 92.88 to
109.68 um for layers 2 and 3). Each
layer's links enter at the south edge under its partition, in link order from
west to east, so the receiver of layer ``K`` sits south of partition ``K``.
The AXI4-Lite, clock, reset and scan pins are at the north edge center.

Keep-outs and halos
-------------------

The chip places no cell and routes no wire inside the block's outline, since
the block uses every routing layer there (table in section Power). The block
sets no keep-out outside its outline. Its rows start 1.08 um inside the
outline on every side, and its pin shapes reach 0.084 um into it.

Inside the block, the flow keeps these distances, which are set in the top's
flow settings:

.. list-table::
   :header-rows: 1

   * - object
     - keep-out
   * - partitions and memory macros
     - 1.08 um placement halo
   * - partitions and hit-store macros
     - 0.9 um grid halo, so that the core's M5 straps reach the first row
       beyond the placement halo
   * - request and result FIFO macros
     - no grid halo, so that the single row between two stacked FIFOs keeps
       its core straps
   * - between partitions
     - 10 um channels, for the top's routing
   * - under the partitions
     - a 4.32 um strip of rows for the link and ``lnk_clk`` port buffers

Power
-----

The block has one supply, VDD at 0.7 V, and ground, VSS. Its supply pins are
stripes on M9 that run over the height of its core, and the chip connects its
supply to these stripes. The partitions' pins are M6 stripes, joined to the
top's grid by M7.

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

Static IR drop is limited to 3% of the supply on each rail. Because the drops
of the levels add, the limit is shared as 1% inside each partition and 2% at
the top. Both were measured by sign-off's static analysis:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``hsm_layer``
     - 1%
     - 0.20% (1.4 mV)
     - 0.20% (1.4 mV)
     - release-r9
   * - ``bonaire_hsm``
     - 2%
     - 1.17% (8.2 mV)
     - 1.04% (7.3 mV)
     - release-r9

The top's figures use the budgeted macro power of 3 mW for each 256 x 32 and
1.5 mW for each 32 x 46 macro, so they are estimates.

Clocks
------

``core_clk`` must come from the chip clock generator at 1.12224 GHz
(891.07 ps). Each ``lnk_clk_K`` comes from the receiver quad of layer ``K`` at
120.24 MHz (8316.69 ps) and is asynchronous to ``core_clk`` and to the other
link clocks. The block makes ``cfg_clk`` from ``core_clk`` with a clock gate
opened on every second cycle, so ``cfg_clk`` and ``cfg_clk_out`` are
synchronous to ``core_clk`` and share its edges.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The port budgets of the ``req_`` and ``run_`` groups count from the mean
``core_clk`` arrival at the block's port registers, not from the
``core_clk`` pin. The chip's clock tree must therefore treat ``core_clk`` as
a sink with the block's insertion to that mean, so that the pattern-match
neighbor and the track fitter are clocked at the same time as the block's
port registers. The hand-off constraints give that reference written out as a
number for each mode. Insertion at the top includes the memory macros' clock
pins, whose loads come from their typical-only views, so the top's figures are
estimates.

Forwarded configuration clock
-----------------------------

``cfg_clk_out`` is ``cfg_clk``, driven from a leaf of the ``cfg_clk`` tree
that is balanced to the AXI4-Lite registers. It is high for the first half of
every second ``core_clk`` cycle. The AXI4-Lite master must be clocked by
``cfg_clk_out``, and the AXI4-Lite ports are timed against ``cfg_clk_out`` at
the block's pin, not against ``core_clk``:

.. list-table::
   :header-rows: 1

   * - AXI4-Lite signals
     - what the master must meet, from the ``cfg_clk_out`` edge at the
       block's pin
   * - master to block (``axi_awvalid``, ``axi_awaddr``, ``axi_wvalid``,
       ``axi_wdata``, ``axi_wstrb``, ``axi_bready``, ``axi_arvalid``,
       ``axi_araddr``, ``axi_rready``)
     - valid at the block's pins at most 802 ps after the edge, and not
       changing before the edge (minimum delay 0). The block keeps 980 ps.
   * - block to master (``axi_awready``, ``axi_wready``, ``axi_bvalid``,
       ``axi_bresp``, ``axi_arready``, ``axi_rvalid``, ``axi_rdata``,
       ``axi_rresp``)
     - valid at the block's pins at most 980 ps after the edge, which leaves
       802 ps of the 1782.15 ps period for the chip's wire, the skew of
       ``cfg_clk_out`` from the pin to the master, and the master's setup.
       The outputs do not change before the edge, so the master's hold time
       and the delay of ``cfg_clk_out`` from the pin to the master must be
       covered by the chip's wire.

The chip times these paths with ``cfg_clk_out`` propagated from the block's
pin to the master's registers. The pin leaves a little before the block's own
AXI4-Lite registers:

.. include:: integration_tables.rst
   :start-after: .. begin forwarded
   :end-before: .. end forwarded

``cfg_clk_out`` keeps running through a core reset. When the core leaves
reset, its phase is set again, and one low phase can then last one
``core_clk`` cycle longer than usual (interface specification, section
Top-level ports). The master must accept that stretched cycle.

Port budgets
------------

In ``func`` mode every port is timed against the clock of its group. Minimum
delays are 0 throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - counted from
     - outside (ps)
     - inside (ps)
   * - ``req_valid``, ``req_data`` in, ``req_ready`` out
     - west
     - mean ``core_clk`` arrival at the port registers
     - 579
     - 312
   * - ``run_valid``, ``run_data`` out, ``run_ready`` in
     - east
     - mean ``core_clk`` arrival at the port registers
     - 446
     - 445
   * - ``rxK_valid``, ``rxK_header``, ``rxK_data`` in
     - south
     - ``lnk_clk_K`` at its pin
     - 3330
     - 4987
   * - ``axi_`` in and out
     - north
     - ``cfg_clk_out`` at its pin
     - 802
     - 980
   * - ``scan_in``, ``scan_out``, chains of link flops
     - north
     - mean ``lnk_clk_K`` arrival
     - 3300
     -
   * - ``scan_in``, ``scan_out``, chains of ``core_clk`` and ``cfg_clk``
       flops
     - north
     - mean ``core_clk`` or ``cfg_clk`` arrival
     - 356
     -
   * - ``core_rst_n``, ``cfg_rst_n``, ``lnk_rst_n_K``
     - north, south
     - asynchronous
     - bounded at 891 ps to the synchronizers, no hold relation
     -

The top has no link registers of its own, so its link budget counts from the
``lnk_clk_K`` pin, and each partition budgets its link inputs from its own
``lnk_clk`` pin and meets their hold inside. The request port leaves only
312 ps inside, because the neighbor's readout crosses the spine and the
trigger latency allows no retiming stage. The chip must deliver ``req_data``
and ``req_valid`` within 579 ps and must not delay ``req_ready`` by more than
579 ps. In mission mode the ``scan_in`` budgets above bound hold only:
with ``scan_en`` low no scan flop captures SI, so the mission constraints
take the scan inputs' setup checks as false paths, and shift mode times
their setup.

In ``shift`` mode one test clock of 5000 ps drives ``core_clk`` and every
``lnk_clk_K``:

.. list-table::
   :header-rows: 1

   * - ports
     - constraint
   * - ``scan_en``
     - held high for the whole shift
   * - ``scan_in`` in, ``scan_out`` out
     - 2000 ps outside, from the mean test clock arrival at the registers
   * - functional inputs (``req_``, ``run_ready``, ``rxK_``, ``axi_`` inputs)
     - held low for the whole shift, so they launch no transition
   * - functional outputs
     - 2000 ps outside, from the mean test clock arrival
   * - resets
     - held inactive (high), bounded at 891 ps and never timed for hold

``cfg_clk_out`` is the test clock through the open ``cfg_clk`` gate in
``shift`` mode, and never a data output.

Resets
------

Every reset input is asynchronous and active low, and is synchronized inside
the block on both assertion and release. A reset must be held for at least
three edges of its clock, and that clock must run meanwhile: ``core_clk`` for
``core_rst_n`` and for ``cfg_rst_n`` (through ``cfg_clk``), and ``lnk_clk_K``
for ``lnk_rst_n_K``, so that the ingress FIFO's reset handshake can complete.
A reset of one domain alone is allowed at any time. A port's ready signal
falls one edge before the logic behind it enters reset and rises one edge
after it leaves, so no transfer completes on an edge at which its logic is in
reset. What each reset alone does at the ports is given in the interface
specification, section Resets.

Scan shift
----------

The block has 20 scan chains, four for each partition and four for the top,
on ``scan_in[19:0]`` and ``scan_out[19:0]`` with one ``scan_en``. Bits
``4k`` to ``4k + 2`` hold the link clock flops of layer ``k`` and bit
``4k + 3`` its ``core_clk`` flops. Bits 16 to 18 hold the top's ``core_clk``
flops and bit 19 its ``cfg_clk`` flops. No chain mixes clocks, so no lockup
latch is needed. The ASAP7 scan flop has an inverted output only, so a chain
with an odd number of flops inverts.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

For shift the chip must drive one test clock onto ``core_clk`` and every
``lnk_clk_K`` (the block has no clock multiplexer), hold ``scan_en`` high,
which also opens the ``cfg_clk`` gate, hold every functional input low and
every reset input high. In mission mode ``scan_en`` must be low. The
synchronizers are not scan flops.

Neighbors
---------

The pattern-match neighbor must send, per layer, one request group per event
in event order, each ending with an end word that carries the event tag, and
must hold a request while ``req_ready`` is low. ``req_ready`` comes straight
from a register, and the request is captured in flops at the port.

The track fitter must take a result group as valid only when its end word has
the tag flag clear. The other flags describe the event and do not invalidate
its results.

Hold buffers
------------

Hold buffers are limited to 8% of the standard-cell area in a partition and
10% at the top. Standard-cell area leaves out the macros, the partitions at
the top, and tap, filler and decap cells. A hold buffer is a cell that the
flow's hold repair inserted, which it names ``hold<N>``. No other step of the
flow uses that name, so functional buffers and the buffers of the clock tree,
the skew schedule, the ports and the other repairs are not counted. The delay
cells in the request FIFOs' write-clock chains belong to the skew schedule and
are not counted either.

.. include:: integration_tables.rst
   :start-after: .. begin hold
   :end-before: .. end hold

The top's hold repair acts on paths into the memory macros, whose hold times
come from their typical-only views, so the top's figure is an estimate.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/<level>/``
and lists them in ``build/handoff/MANIFEST.txt``. Each level gets:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - ODB
     - the final OpenROAD database
   * - GDS
     - layout for the chip's assembly and its DRC and LVS
   * - LEF
     - abstract for the chip's floorplan and routing
   * - Liberty, SS, TT and FF, ``func`` mode
     - timing of the block as a cell
   * - Verilog, with and without physical cells
     - netlist for LVS and for simulation and equivalence
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC, one for each of ``func`` and ``shift``
     - the block's constraints, with the register-mean reference of each
       port budget written out as a number

The generated documents that go with them are the skew schedule and the
tables of these notes. After ``make own-checks OWN_OUT=build/own_checks/<run>``
has measured the release databases, ``make handoff-docs
HANDOFF_DOCS_RUN=build/own_checks/<run>`` measures the hold-buffer area of
both levels from their final databases and writes the skew schedule and the
tables again.

Estimates
---------

The memory macros have a typical-only timing view, which every corner uses
with a 10% derate. Every figure of the top that depends on a macro is
therefore an estimate: its timing and Liberty views, the insertion and skew
figures and the scheduled offsets at the top, its hold-buffer area and its
static drop, which also rests on the budgeted macro power. The partition has
no macro, so its figures rest on the kit's own views.
