Bonaire-HSM specification
=========================

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. For each of four detector layers it takes the hits of
eight front-end links, merges them into one stream ordered by superstrip,
stores each event, and joins it with the road requests of the pattern-match
neighbor. The result is a stream of road-tagged hits for the track fitter. The
block is built in ASAP7 at a core clock of 1.12224 GHz (28 times the 40.08 MHz
bunch-crossing clock), as four hardened layer partitions and a top that holds
the 16 memory macros.

The ports, word formats and register map are given in the Bonaire-HSM
interface specification. This document gives the structure, the clocking, the
budgets and the floorplan, and derives the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - synthesis ceiling
     - synthesized
     - placed
     - routed
   * - partition
     - ``hsm_layer``
     - ``u_layer0`` to ``u_layer3``
     - 18,000 each
     - 44,000
     - 17,922
     - 18,631
     - 21,292
   * - top
     - ``bonaire_hsm``
     - one
     - 27,000 own
     - 26,000
     - 27,053
     - 31,583
     - 34,651
   * - chip
     -
     -
     - 99,000
     -
     - 98,741
     - 106,107
     - 119,819

The partition is hardened once and placed four times. The top instantiates it
with no parameter override, so its sizing parameter ``INGRESS_DEPTH`` is set by
its default. The first plan split about 101,000 cells as 22,000 per partition
and 13,000 at the top. Synthesis of the frozen RTL gave nearly the same total
in another split, since the hit stores' records, the request classifier and the
queues' registers at the top came out larger and the partition smaller, so the
split above is taken from that run (synthesized and placed counts from the
flow's reports of the runs signoff-r3 and route-r3, routed counts with hold and
clock buffers, without fill and taps). The ceilings are the locked limits,
twice the first estimate, because synthesis settings alone move the count by
half. The top's own count has stood above its ceiling since its first
synthesis. The request capture stage of the closure round adds 256 flops and
about 1,300 cells at the top (28,380 at synthesis, run route-r4). The project
records the count at every synthesis.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - top port
     - 891.07 ps
     - merge tree, hit store, join, queues, FIFO read sides
   * - ``cfg_clk``
     - clock gate on ``core_clk`` in ``clock_reset``, open every second cycle
     - 1782.15 ps
     - AXI4-Lite slave and configuration
   * - ``cfg_clk_out``
     - top output, generated from ``cfg_clk``
     - 1782.15 ps
     - forwarded to the AXI4-Lite master
   * - ``lnk_clk_0`` to ``lnk_clk_3`` (``lnk_clk`` in the partition)
     - receiver quad of each layer
     - 8316.69 ps
     - ingress FIFO write sides
   * - ``test_clk``
     - ``shift`` mode, on ``core_clk`` and every link clock port
     - 5000 ps
     - every scan flop

The periods follow from the bunch-crossing clock: ``core_clk`` is 28 times
40.08 MHz, ``cfg_clk`` half of it, and the link clock three times 40.08 MHz.
``cfg_clk`` is made by a clock gate rather than a divider flop. A toggle flop
on ``core_clk`` opens the gate on every second cycle, so ``cfg_clk`` is high
for half a core period and low for one and a half (SDC ``-edges {1 2 5}``),
and its edges coincide with ``core_clk`` edges. Paths between the two are
synchronous and timed. ``scan_en`` opens the gate in shift. ``cfg_clk_out`` is
driven from a leaf of the ``cfg_clk`` tree balanced to the AXI4-Lite
registers. It is a generated clock at its port in both modes: from ``cfg_clk``
in ``func`` and from ``test_clk`` through the open gate in ``shift``. It is
never a data output, so no output delay applies to it.

The link clocks are asynchronous to ``core_clk`` and to each other. Each
crossing is a Gray pointer or a reset through a two-flop synchronizer, bounded
by a maximum delay of one core period.

The modes are ``func`` and ``shift``. Setup uncertainty is 27 ps and hold
uncertainty 8 ps. Timing uses 5% on-chip variation on cells and nets and 10%
on the macros, which have a typical view only. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF.

Resets
------

Every reset input passes through a two-flop synchronizer on both edges: its
assertion as well as its release is synchronized. No flop has an asynchronous
clear, because no ASAP7 scan flop has one and because an asynchronously
asserted reset that reaches synchronous-reset logic can be seen by one flop
and missed by its neighbor in the same cycle. The synchronized reset drives
the ready signals of its ports, and a copy one edge later drives the logic, so
a ready falls one edge before its logic enters reset and rises one edge after
the logic has left it.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized in
     - clears
   * - ``core_rst_n``
     - ``clock_reset`` (top), sent to each partition as a synchronous reset
     - every ``core_clk`` register but the configuration
   * - ``cfg_rst_n``
     - ``clock_reset``
     - the AXI4-Lite slave and configuration
   * - ``lnk_rst_n_K``
     - ``hsm_layer`` of layer ``K``, into both its clocks
     - the link side of its ingress FIFOs, and closes open events

What each reset alone does at the ports is given in the interface
specification, section Resets. An ingress FIFO is emptied by either of its
resets. A handshake through the synchronizers keeps each side in reset until
the other has entered it, and while the read side is in reset its pointer
follows the synchronized write pointer, so the FIFO is empty and never full.

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
     - pipeline
   * - ``link_ingress`` (x8)
     - partition
     - link input register, control-word decode, ``INGRESS_DEPTH``-entry flop
       FIFO with a show-ahead head, Gray pointers, overflow policy
     -
   * - ``event_check``
     - partition
     - event alignment at the eight FIFO heads
     - at the heads
   * - ``merge_tree`` of 7 ``merge_node``
     - partition
     - two-input merges over the eight heads; only the winning FIFO is popped
     - compare and pop in 1 cycle
   * - ``layer_status``
     - partition
     - per-link counters behind ``stat_sel``
     - off the data path
   * - merge output, partition output, top input registers
     - boundary
     - fixed registers with no flow control
     - 3 cycles
   * - ``hit_store`` (x4)
     - top
     - two ``fakeram7_256x32`` buffers, fill and swap
     - write 1 cycle
   * - ``request_queue`` (x4)
     - top
     - request port into a ``fakeregfile_32x46``, prefetch toward the join
     -
   * - ``join_engine`` (x4)
     - top
     - lockstep walk of requests and hit runs, tag alignment, read limit
     - 2-cycle loop
   * - ``result_queue`` (x4)
     - top
     - results into a ``fakeregfile_32x46``, output registers at the port
     -
   * - ``axi_regs``
     - top
     - AXI4-Lite slave, configuration, counters
     - on ``cfg_clk``
   * - ``clock_reset``
     - top
     - ``cfg_clk`` gate, ``cfg_clk_out``, reset synchronizers
     -

Merge tree
~~~~~~~~~~

Each merge node follows the two-input merge kernel of "Modular Sorting on a
Fine-Grained Many-Core Processor Array", section 3.2. It passes the lower of
its two keys. Once one input shows the end of the event it passes the other
until that one ends too, and then passes a single end. The key is the 16-bit
superstrip followed by the 3-bit link index, so keys of different links never
tie, and a link that has closed its part of the event counts as the highest
key.

Hits wait in the ingress FIFOs, never in the tree. A word leaves its FIFO only
when it wins at every node, which needs every competing link to show its head
word or its end. The seven nodes therefore compare the eight heads in one
cycle, and the compare-and-pop loop through three levels of nodes back into
the head registers is the critical path of the partition. When every link
shows its end, the tree pops the closing words together and forwards one end
marker.

After the pop a hit passes the merge output register, the partition output
register and the top input register, and is written into the hit store on the
next edge. It reaches the hit store 4 cycles after it left its FIFO, against
the limit of 10. Because no hit waits inside the tree, this latency does not
depend on the traffic of other links (finding R1).

Event alignment
~~~~~~~~~~~~~~~

``event_check`` keeps one expected event tag for the layer and a state for
each link: waiting for the header of the expected event, open, or closed. The
rules are those of the interface specification, section Event alignment.
They keep every link of a layer on the same event after a lost trailer, an
overflow or a reset (findings R2 and R4). Because the expected tag holds
during a link reset and the skipped events are closed one by one at the first
newer header, every layer emits exactly one end marker for each tag, and the
joins of the four layers stay in step with the neighbor.

Hit store and join
~~~~~~~~~~~~~~~~~~

Each layer has two 256 x 32 hit buffers. One fills from the merged stream
while the other is joined, and they swap as soon as the join releases its
buffer. With each buffer the fill records the event's tag and flags, its hit
count and the superstrip of its last hit.

The join walks the request group and the stored hits in lockstep. Its loop is
two cycles long. In the first the address register drives the hit-store macro.
In the second the read data passes the buffer select, the superstrip compare
and the next-address select back into the address register. The address
increment, the start of the current run and whether the next request repeats
the current superstrip are computed outside the loop. A repeated superstrip
rewinds the address to the start of its run.

A request that cannot match needs no read and must not hold up the loop. The
join's prefetch stage discards a request whose superstrip lies below the first
hit after a run whose end is already known, one a cycle, while the loop goes
on reading. Requests ahead of the first read of a group cannot overlap a read
in the join, so they are removed earlier, at the read side of the request
queue, which runs ahead of the join by the queue's contents. The hit store
sends each buffer's record to the request queue: whether it is filling or
complete, the tag that its end marker will carry, and the superstrips of its
first and last hits. The first hit is final once written, so requests below it
are removed while the event is still filling, and requests above the last hit
once it is complete. The request queue predicts the tag of the group it reads
as the join does. The tag of a filling buffer is the last end marker's tag
plus one, which holds because the partition emits one end marker for every
tag in order between core resets; an assertion checks it.

The first group after a core reset has no predicted tag, and the join pairs
it with the oldest stored event whatever its tag. That event is in the buffer
that the join reads next, and the join cannot release it before it has taken
the first group's end word. The hit store therefore also sends which buffer
holds the oldest event, and until the queue has read its first end word after
the reset it classifies against that buffer's record, from the buffer's first
hit on, without its tag. A filling buffer's tag is not known before the first
end marker after the reset, and this record does not need it. Without this
rule an event that leads with 126 requests below its first hit and then needs
512 reads took about 1,165 cycles as the first group after a reset, because
the join took the leading requests one a cycle before its first read
(finding Q3).

The request group's end word carries its event tag, and the join compares it
with the tag of the stored event. The outcome of each case is given in the
interface specification, section Join. After any reset the two streams are
therefore aligned within one group, and the results of a misaligned group are
flagged so that the fitter discards them.

Queues and long hauls
~~~~~~~~~~~~~~~~~~~~~

The request port allows no retiming stage. The request queues stand at the
west edge within about 40 um of their pins. In each queue, flops capture
``req_valid`` and ``req_data`` and are the port registers of the request
inputs, and ``req_ready`` comes straight from a register beside them. The
captured word is written into the register file on the next edge, with the
write enable, address and data all from flops. The register file is not the
port register because its inputs need 50 ps of hold, 55 ps with the derate of
its typical view, and the port's minimum input delay of 0 cannot give that at
FF. Every picosecond of hold delay added at FF costs 2.15 to 2.7 ps at SS,
where the port leaves only 312 ps inside. With the register file at the port,
the routed top missed hold on its write inputs by up to 20.5 ps at FF (run
signoff-r5).

The queue keeps two counts. The accepted count holds the words in the
register file and the word in the capture flops, and ``req_ready`` is computed
from it with the word taken on the current edge included, so ready is low
from the edge that takes the 32nd word. ``req_valid`` only selects between two
values prepared from registers. The written count holds the words in the
register file alone, and reads follow it. A single count of both would let an
empty queue read, on the edge that writes the captured word, the entry that
word is written to, which returns the old word and loses the new one. An
assertion checks each count (finding Q1). While the join takes no request, a
layer accepts 42 words: 8 in the join's receive queue, one in the head
register, one in the register file's read register and 32 in the register
file.

A capture stage alone would add a cycle to every request, which the latency
reason for the port's single register does not allow. A captured word
therefore passes straight to the head register when no written word waits,
no read is in flight, and the head is free or leaving. When the head is busy
on that edge, the word is written, and while it is the only written word and
no read is in flight, the head takes it from a copy of the last written word
as soon as the head opens, instead of reading it. Without the copy, a stream
of requests behind a head that opens one edge late would stay a cycle behind.
In an idle queue a request accepted at edge n is in the head register at n+1
and goes toward the join at n+2, and no request reaches the head later than
with the register file at the port (finding Q2). The head register's input is
a mux of the register file's read data, the captured word and the copy,
selected by registers, so the path from the read data to the head register
gains one mux and the classifier after the head is unchanged. A bypassed word
is also written, into the free entry at the write pointer, which does not
move, so that the write port is driven from flops alone.

The result queues stand at the east edge, their outputs come from
registers there, and ``run_ready`` acts only on the output register pair
beside them. Between a layer's join engine, above its partition, and the two
edge columns, every signal is registered at both ends, including the backward
flow control, so no combinational path crosses the die. The hit-store records
travel to the request queue the same way, from record flops to registers.
Every net longer than 100 um gets repeaters by distance at placement. The
configuration nets from the AXI4-Lite registers to the far partitions run up
to 260 um, and two of them, left to repair by slew alone, reached 0.33 ns at
SS after routing against the limit of 0.32 ns (route-r3).

Budgets
-------

Throughput
~~~~~~~~~~

At the 1 MHz trigger rate one event arrives every 1,122.24 core cycles. The
join reads the hit store every second cycle, so the 512 reads of an
envelope-maximum event take 1,024 cycles, which leaves 98 cycles for the swap,
the request prefetch and the pipeline drain. Requests that need no read are
discarded beside the loop, so the 128 requests add no cycles of their own
while a run is being read.

The read limit stops a join that would hold its buffer past the arrival of the
next event. Its reset value, 540 reads, is the largest for which
``2 x 540 + 42`` cycles of swap, prefetch and drain still fit in 1,122. An
event beyond the envelope is cut at the limit, flagged and counted, and never
delays the next (finding R5). The join discards the rest of a group as soon as
the reads that its held requests still need pass the limit, with at least one
read pending, so a cut join ends early. A limit raised after such a discard
takes none of the group back, since following it could let a cut join of the
over-envelope run overrun 1,122 cycles.

The testbench's workload run offers envelope-maximum events on every layer at
the trigger rate and prints ``event_cycles``, the largest join occupancy of any
event, from the swap that starts its join to the first cycle at which the next
join could start (finding R7). The goal is at most 1,122.

Links and ingress FIFOs
~~~~~~~~~~~~~~~~~~~~~~~

The eight links of a layer deliver at most 8 x 120.24 / 1,122.24 = 0.857 words
a core cycle, and the merge root drains one a cycle, so the tree keeps up with
the links on average. A link whose head key is high waits while the other
links deliver lower keys, and keeps receiving. Hits are refused while fewer
than two entries are free, so a trailer and the next header always find room.
The link side sees the read pointer through a two-flop synchronizer on
``lnk_clk``, and the lagging link's word reaches the merge through the FIFO's
own synchronizer and the tree, so a leading link counts up to three words that
the merge has already taken as stored, the third in some clock phases only.
A FIFO of ``INGRESS_DEPTH`` entries therefore covers ``INGRESS_DEPTH`` - 5 link
words of skew in every phase: 3 link words, about 28 core cycles, at depth 8,
and 11 at depth 16.

``INGRESS_DEPTH`` sets the partition's size more than anything else. The
flow's synthesis of the partition gave 12,339, 17,840 and 27,788 cells at
depths 4, 8 and 16, against the planned 22,000 (run ``place-r1`` in the runs
table), so ``INGRESS_DEPTH`` is 8, the nearest. Depth 8 refuses hits on
legal traffic whose keys are skewed between links by more than 3 link words
(``INGRESS_DEPTH`` - 5): in a trial of the partition with random keys at the full link rate,
10 to 15 of 40 events were flagged as dropped at depth 8 and none at depth 16.
Such events are flagged and counted, and the workload of envelope-maximum
events at the trigger rate drops nothing at depth 8.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port group
     - edge
     - clock
     - outside
     - inside
   * - ``req_``
     - top west
     - ``core_clk``
     - 579 ps in, and on ready out
     - 312 ps
   * - ``run_``
     - top east
     - ``core_clk``
     - 446 ps out, and on ready in
     - 445 ps
   * - ``rxK_``
     - south, under each partition
     - ``lnk_clk_K``
     - 3.33 ns
     - 4.99 ns
   * - ``axi_``
     - top north
     - ``cfg_clk_out`` at its pin
     - 802 ps
     - 980 ps

The ``req_``, ``run_`` and ``rx`` delays count from the mean clock arrival at
the port registers, and the AXI4-Lite delays from ``cfg_clk_out`` at its pin
(finding R9). Minimum delays are 0. ``req_valid`` and ``req_data`` are
captured by flops at the west edge, which are their port registers (section
Queues and long hauls).

A macro cannot be the register of the request port. Each input bit must meet
setup at SS and hold at FF through the same path, and hold delay added for FF
costs 2.15 to 2.7 times as much at SS (the SLVT BUFx4 and the RVT delay cells,
from the kit's tables at the worst edge). With the register file at the port,
the window per bit was as follows (run signoff-r5, worst bit ``req_data[2]``).

.. list-table::
   :header-rows: 1

   * - term
     - SS, setup
     - FF, hold
   * - time left inside the port
     - 312 ps
     - 0 ps (minimum input delay at the register mean)
   * - clock uncertainty
     - 27 ps
     - 8 ps
   * - macro setup or hold
     - 104 ps
     - 50 ps
   * - write clock against the register mean
     - +20 ps planned
     - +39.6 ps measured
   * - port buffer and wire
     - about 40 ps
     - about 19 ps
   * - left for hold delay
     - 161 ps at most
     - 78.6 ps needed

The 78.6 ps needed at FF cost 169 to 212 ps at SS, against at most 161 ps
there, so no bit can meet both, and the routed top missed hold by 12.8 to
20.5 ps. Capture flops need about 10 ps of hold and leave the macro a whole
cycle, so the window opens by more than 100 ps.

The top has no link registers, so at the top the link ports' minimum delay
counts from the clock port, and the whole link clock insertion would show as
hold at the partition pins. The partition therefore budgets its link inputs
from its own ``lnk_clk`` pin, and the hold delay that the links need is added
inside the partition, under its 8% cap on hold buffers (finding R8).

The partition's other budgets follow from the top's floorplan. Its stream
outputs feed the top's input register, which stands right above its north
edge, and its configuration and status ports reach the AXI4-Lite registers at
the north center of the top over up to 260 um of buffered wire.

.. list-table::
   :header-rows: 1

   * - partition ports
     - counted from
     - outside
     - derivation
   * - ``rx_``
     - ``lnk_clk`` at the partition pin
     - 3.63 ns
     - the top's 3.33 ns, 50 ps for the top's port buffer and wire, and the
       250 ps of planned link clock insertion inside the partition
   * - ``core_rst_n``, ``cfg_link_mask``, ``stat_sel`` in; ``stat_data`` out
     - ``core_clk`` mean arrival
     - 356 ps (40%)
     - about 130 ps of wire from the north center, 60 ps for the register at
       the far end and 100 ps of skew across the hierarchy
   * - ``hit_`` out
     - ``core_clk`` mean arrival
     - 267 ps (30%)
     - about 60 ps of wire and setup at the top's register, and 100 ps of skew
   * - ``lnk_rst_n``
     - none
     - bounded at 891 ps
     - asynchronous, into synchronizers only
   * - scan, in ``shift``
     - ``test_clk``
     - 2 ns (40%)
     - a tester budget of the project's own

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is at most 595 ps for ``core_clk`` and each link clock and
714 ps for ``cfg_clk``, measured flat from the top port. The plan is about
250 ps inside a partition and about 500 ps to the top's own registers, so the
partition's ``core_clk`` pin is tapped earlier in the top tree by its internal
insertion. Skew across the hierarchy is at most 100 ps, apart from scheduled
registers, which must land within 15 ps of their planned offsets.

The join loop's halves are unbalanced: half A is a register driving the macro
address, while half B holds the macro's 218 ps clock-to-output (240 ps with
the 10% derate), the buffer select, the compare and the next-address select.
The hit-store macros' clock pins are therefore scheduled early, which moves
slack from half A into half B and also helps the macros' 50 ps input hold.
Each offset is listed in the skew schedule with its path and reason, and the
flow builds it after the tree.

.. list-table:: Skew schedule (``constraints/skew_schedule.tsv``)
   :header-rows: 1
   :widths: 30 10 60

   * - clock pins
     - offset at SS
     - path and reason
   * - hit-store macros
     - -80 ps
     - The join loop: moves slack from half A (address register to the macro
       address, 168 ps at placement) into half B (read data to the address
       register, -2.5 ps at placement), and adds to the macros' 50 ps input
       hold.
   * - request-FIFO macros
     - 0
     - Both sides are tight, so the clock stays at the mean. The write and
       read inputs come from the capture flops and through the classifier
       after the head register, and had 34.6 ps of setup at SS on
       release-r3: an earlier clock would cost them (with the clock 40 ps
       early they missed setup by 24.5 ps at the tree, route-r4). Their
       input hold at FF was 11.8 ps, which a later clock would cost. The
       read data had 383.8 ps of setup at SS.
   * - result-FIFO macros
     - -20 ps
     - Early, for the macros' 50 ps input hold at FF: the write data and
       address kept only 7.4 ps of hold at FF on release-r3, where the clock
       was planned 12 ps late. An earlier clock lengthens that hold and costs
       only the inputs' setup at SS, which was 247.7 ps or more, while the
       read data gain (390.3 ps of setup at SS).
   * - partition ``core_clk`` pins
     - -120 ps
     - Tapped earlier by the partition's internal insertion (its mean at SS),
       so the partition's registers land at the mean of the top's.
   * - ``cfg_clk`` gate
     - -125 ps
     - Tapped earlier by the depth of the ``cfg_clk`` branch, so the AXI4-Lite
       registers land at the ``core_clk`` mean and paths between the two
       clocks see no skew. The branch from the gate to its registers is
       123 ps at SS in single-corner timing (route-r2); the first plan of
       -40 ps rested on two-corner sessions, which read it short.
   * - ``cfg_clk_out``
     - 0
     - Driven from a leaf of the ``cfg_clk`` tree balanced to the AXI4-Lite
       registers.

Each macro offset is derived from the macro's own path reports at SS and FF
(``scripts/macro_paths.tcl``, worst setup and hold at its input pins and
from its output pins, one corner a session on the routed top), since an
earlier macro clock helps the macro's input hold and its read data's setup
and costs its inputs' setup, and a later one does the opposite. Until
release 1.1 the result FIFOs were planned 20 ps late for their input hold,
which a later clock shortens (finding A3 of the design review).

Offsets are against the mean arrival of the top's unscheduled ``core_clk``
registers, with negative values earlier.

The scheduled pins are taken off the clock nets before the tree is built and
hung back on it afterwards, because the tree builder ignores latency set on
pins. Each pin gets an offset buffer beside it, fed from a chosen tree net
through repeaters every 100 um, so that no buffer drives a long wire and the
tree net gains only a short branch. The partitions at the die's corners and
the FIFO columns at its edges lie up to 260 um from the tree, which no
repeated wire from the root covers in the register mean less 120 ps. Five
buffers below the tree's root therefore delay every unscheduled register by
about 70 ps, and the far pins tap above them. This raises the register mean
at SS to about 330 ps, well inside the 595 ps insertion limit.

Each tap is chosen in two steps: candidate taps are ranked by their arrival
plus a linear estimate of the chain, the best one is built and measured, and
the candidates are ranked again with the difference as a bias for that pin
before the best few are built, measured and sized. The taps are chosen on
placement estimates, and routing moved the scheduled pins by up to 45.7 ps
against the register mean (route-r3), so they are measured twice more. On the
global route each pin is measured at SS in a session of its own, since with
two corners loaded a generated clock mixes their latencies, and the figures
are reported before detailed routing. Taps are not chosen there: sizing on
that view re-estimates the chain nets, and once routed the pins landed from
23 ps earlier to 20 ps later than the global route read them on the same
taps (route-r7). On the routed database, with its own extraction, each pin
more than 5 ps off its offset at either corner gets its offset buffer and
the two repeaters nearest it resized, one at a time, keeping the size that
brings it nearest at both corners. A pin that sizing cannot bring within
5 ps has the cell at its chain's tap end moved to the tree net within 30 um
whose arrival brings it nearest, and a pin still early at both corners gets
delay cells ahead of its buffer as a last resort.
Only the nets of the resized and moved cells, and of cells with a pin on
another net (a pin swap), are routed again, ahead of the mission-mode
repair. Until route-r8 a swapped pin's nets were not routed again: its last
mission pass swapped the pins of 12 cells and routed no net, which left
their wires on the old pins.

The routed trim predicts each pin on the parasitics of the wires before they
are routed again, and a rerouted chain net can differ from the old one by
much more than the resize: in route-r4 the wires between request FIFO 0's
repeaters shrank from 23 to 14 fF once routed again, and the pin that the
trim read 0.8 ps off its offset was 37.1 ps early. The routed database
therefore goes through closing passes after the mission-mode repair, each
in a session of its own on a new extraction and each a stage with its own
database: the trim twice more, each in rounds (``flow/scripts/trim_rounds.sh``);
then useful skew at the registers at SS (below); then
setup at SS and hold at SS and FF in mission mode,
and hold at SS, TT and FF in shift mode, one corner loaded; then hold at SS
in shift mode once more (see below); then mission mode at SS twice. A pass
that finds nothing to mend leaves the database as it is, and the passes that
found nothing in route-r7 and release-r3 (the electrical limits at FF and
mission mode at TT) are left out. The mission passes at SS repair setup once
it is under 10 ps, to 15 ps (``eco(slack_margin)``, ``eco(setup_margin)``,
``close(setup_margin)``): route-r8 read +2.0 ps at SS after routing and
+0.6 ps after the first closing trim, which a zero threshold left alone; the
shift passes' hold buffers then took it to -0.8 ps, and the last mission
passes, repairing to 5 ps in their own view, read -7.8, -0.1 and -3.6 ps
once their changes were routed. The routed repair's own hold
pass at FF and its shift passes are not run at the top, since the closing
passes repair the same paths at every corner after the last trim.

A closing trim's round measures every scheduled pin at SS and FF on the
extraction of its input. Where no pin is more than ``trim(accept)`` (10 ps)
off, it changes nothing; otherwise it sizes the chains of the pins further
off, an earlier trim's delay cells among them, and the next round measures
the result on its own extraction. After at most ``trim(rounds)`` (4) rounds,
and a measurement of the last one's output, the database that measured best
goes on. A closing round neither moves a chain to another tap nor adds a
delay cell, because the extracted nets have no node for the new pin: the
stub and the new cell's input are timed without their wires. repair-r7's
second closing trim, a single pass that did both, read every pin within 6.1
ps in its own view; on the extraction of its output the pins were up to 36.6
ps off. The four that had got a delay cell were 23.0 to 36.6 ps late. Chains
that were only resized were up to 18.6 ps off, where a chain net routed
again moved from M6 (19.8 fF) to M4 (9.6 fF). With the rounds, release-r7's
final files put every scheduled pin within 10.5 ps at SS and 12.9 ps at FF.

In shift, ``scan_en`` holds the ``cfg_clk`` gate open. OpenSTA passes no rising
edge through an ICG whose SE or ENA is held at 1, so the flow's shift repair
and the project's flat timing left the AXI4-Lite registers untimed, while
sign-off times them (signoff-r7: -16.5 ps from ``scan_in[19]``). The closing
shift passes and the flat check set the gate's SE to 0 in their own sessions,
with ENA from its register, so the test clock passes the same CLK to GCLK arc;
the shift SDC itself is unchanged.

The scan inputs at the heads of the ``core_clk`` chains (the top's chains 16
to 19 and each partition's chain 3) are timed in both modes, and two views
of them differ. Flat, the shift mode launches a scan port from the early
clock arrival at the register that the constraints choose among all the
chip's registers; the top's own constraints, and sign-off at the top, choose
among the top's registers. The closing shift passes launch those ports from
the top's mean clock arrival less a margin per corner
(``close(scan_in_margin)``), which is the top's mean less the early arrival
at the flat reference, rounded up to 5 ps: on route-r6 208.1, 41.0 and
35.6 ps at SS, TT and FF (``scripts/reference_offset.tcl``, which loads the
chip flat as the flat timing check does), so 210, 45 and 40 ps. At SS the
flat constraints choose a partition's link register, at TT and FF a top
register, which is why the margin at SS is five times the others. Until
route-r5 one margin of 150 ps served all three corners; it asked FF for
far more than flat timing does, and the hold buffers that it bought at FF,
about twice as slow at SS, made mission setup at SS miss by 3.7 ps from
``scan_in[18]`` (signoff-r9). route-r6 took the margins from the late
arrival at the flat reference (200, 25 and 25 ps), 8.1 ps short at SS.

The flat reference moves between layouts. On repair-r6 the flat constraints
chose a link register of layer 3 at FF, 79.4 ps against a flat mean of
138.7 ps, and a top register at SS, so the margin needed was 52.5 ps at SS
and 138.5 ps at FF, and flat shift hold at FF missed by 38.3 ps at
``scan_in[11]`` behind the closing passes' 40 ps. A heads pass after the
closing passes therefore repairs the shift hold at FF once more with 140 ps
at the chain heads (``flow/bonaire_hsm_heads.tcl``, stage ``7_5_heads``). On
repair-r7 it found 8 endpoints under the margin (-36.1 ps at worst in its
view), inserted 28 hold buffers and routed 56 nets again; flat shift hold at
FF then reads +4.7 ps. The margin at SS stays at 210 ps.

The chain heads' hold repair at SS is the largest of any pass (21 buffers
for -148.6 ps in route-r6), and the routing of the new buffers and of the
cells that moved for them took 27 ps of it away: close 7 left every head at
+16.0 ps or more in its view, and the same view of the routed result read
-10.9 ps. The shift pass at SS therefore runs a second time, on the
routing of the first, after the TT and FF passes.

In mission mode ``scan_en`` is held low, so every scan flop captures D and
no SI pin captures anything. The kit's scan flops keep one setup check at SI
without a condition on SE, which case analysis leaves timed, so the mission
constraints take the scan inputs' setup checks as false paths
(``set_false_path -setup -from scan_in[*]``) and keep their delays and hold
checks; shift mode times their setup at the test clock's 5 ns. The project's
flat timing check shows the exception true on both levels' netlists: every
end of a scan input's paths must be an SI pin whose SE is held at 0 in
mission mode, or the check fails (its failing demonstration holds
``scan_en`` high). Timed, these checks had met the shift passes' hold
buffers, bought at FF and about 1.7 times as slow at SS: release-r7's flat
timing missed mission setup at SS by 12.8 ps from ``scan_in[15]`` to
partition 3's chain head, behind four of the heads pass's buffers.

The shift passes' hold buffers and their routing also move mission paths
(route-r8: +0.6 ps at SS after close 2, -0.8 ps after close 7), so the last
closing passes are mission passes at SS. They keep the hold buffers (the
cells named ``hold<N>``) out of their setup repair, since moving them to
SLVT takes about 14 ps each off the shift hold that the shift passes bought
(route-r5b).

After the heads pass comes the last setup repair (stage ``7_6_setup``,
``flow/scripts/setup_rounds.sh``): the mission pass at SS in up to three
rounds (``close(setup_rounds)``), each measuring setup on the extraction of
its input, changing nothing once the worst slack is at least 10 ps
(``eco(slack_margin)``), and repairing otherwise. The last round's output is
measured as well, and the database that measured best goes on. A pass times
the nets whose pins it changed without their wires until they are routed
again: release-r7's last closing pass read +13.2 ps at SS in its own view
after one resize and pin swaps on nine cells, and -3.4 ps on the extraction
of its output, which sign-off confirmed.

Clock skew between the tree's leaves costs the top's longest paths. In
route-r10 the worst path at SS, request queue 2's group tag to its read
pointer, was launched from a leaf near the middle of the die that arrives at
376 ps and captured by a west-edge leaf that arrives at 298 ps; the path's
own logic and its 190 um haul left it at -14.6 ps in the final report, and
the mission passes at SS, which size and swap pins, could not recover it.
The first pass after the two closing trims therefore clocks such registers
later (useful skew, ``flow/scripts/useful_skew.tcl``): each register whose
data input is under 15 ps of setup slack at SS (``close(skew_target)``),
whose own output paths keep at least 20 ps (``close(skew_launch_margin)``)
and whose hold at SS keeps at least 45 ps (``close(skew_hold_floor)``) moves
from its leaf net to a buffer of its own, fed from that leaf and placed at
the centre of the registers of that leaf that it clocks. The registers of
one leaf share the buffer; each of three masters (BUFx4, BUFx3 and BUFx2)
is tried and timed, and the one kept raises the group's worst data slack
most while both floors hold and the clock slew at its pins stays within
62 ps. The floor counts at the data input. Mission mode also times the
scan input's hold, which is 29 to 50 ps at SS behind a chain neighbour; a
hold buffer there lengthens no mission path, so the hold passes that follow
mend it. A trial times the buffer without its output wire: in the first
trial an HB1xp67, chosen for six queue heads, read 76.2 ps once routed where
the trial had gained 32.2 ps of data slack with it, and the heads' scan
inputs then missed hold by up to 29.6 ps at SS, so the weak delay cells are
not among the masters. The search then runs once more, and a group that
still misses gets a second buffer behind its first: on route-r10's second
closing trim (route-r11) the two rounds placed 22 buffers (14 in the
first), and setup
at SS went from -17.1 to +15.3 ps once they were routed, with the scan
inputs' hold at -18.7 ps at SS left to the hold passes. The floor at SS
stands for hold at FF, which this session does not time: on route-r10 the registers concerned had 39 to 41 ps less hold at
FF than at SS, and a buffer's delay at FF is about 0.6 of its delay at SS,
so 45 ps at SS leaves about 16 ps at FF for the least of them, above the
10 ps hold margin, and the hold passes at FF and in shift mode follow. The
registers concerned are read pointers and heads of the request queues and
the tag error flags, on leaves that arrive early. A register on a port path
(one that captures from an input port or launches to an output port through
logic only) is clocked at most 30 ps after the mean arrival of its clock's
port registers (``close(skew_port_window)``), measured in the pass's view,
since sign-off holds those registers within 44.6 ps (5% of the period) of
their mean; without that bound the pass clocked result FIFO 1's skid
registers, which launch ``run_data``, 65.4 ps after the mean at SS on
repair-r5. Other registers' new arrival is not bounded by the pass; the
``core_clk`` skew and insertion stay the own flat check's to measure. The scheduled pins are untouched, and
the register mean that their offsets count from moves by about 0.1 ps
(40 of its 9,161 registers, each some 20 to 45 ps later).

The closing passes read the parasitics before the constraints, as sign-off
does, so that the register-mean reference of the port budgets is chosen on
the extraction, and read them once more after the constraints, whose
``set_load`` is timed right only then. Read after the constraints, on
estimated wires, the reference was a register 12.4 ps later than sign-off's
(route-r5), and the flow's view of every port path was that much
pessimistic for setup and optimistic for hold. In the new order the flow's
view of route-r5c's last database reads setup +11.5 ps at SS and hold
+4.3 ps at FF, sign-off's figures (signoff-r12). The routed trim and the
routed repair read them the same way, the repair one corner a session (SS,
then FF), and so does the final stage's report, one mode and one corner a
session, which reads sign-off's slacks (release-r3: setup +1.599 ps, hold
+7.419 ps).

The electrical pass, which the top no longer runs, splits the loads of a net whose far loads see more than
90% of the 320 ps limit among buffers placed at the centre of their share,
at most 24 loads each, since a larger driver does not help a resistive route:
signoff-r7 read 378 ps at FF at the far loads of a BUFx24 whose own output
switched in 17 ps, on a 92-load enable net routed through a region of 8 x
14 um. Nets driven by tie cells are left alone, because they never switch
and their slew times nothing.

At the top, synthesis maps each array to one flop per element before its
generic optimisation (``synth(arrays_as_flops)``), so that every flop keeps
the name of its RTL register. Left to the optimisation, the hit stores'
order queues and the request queues' tag records became memories whose words
were merged into wide ports: on repair-r5 their flops came out as
``order_tag[0][15]`` for ``order_tag[3][7]``, 20 flops kept no name, and
sign-off's register comparison found no partner for 232 RTL registers. The
partition gives the same flop names either way, and its synthesis is left
unchanged.

Synthesis maps constants to one tie cell of each value. At the floorplan each
macro's tied pins get a tie cell of their own, placed beside the macro by the
global placer (``flow/scripts/ties.tcl``): the 46 write-mask pins of a register
file and its tied data pins, so that no constant runs across the die to
several macros. The kit's tie cells have no timing arc or capacitance limit,
so neither the repair nor sign-off sees a tie net's length or load.

The offsets are planned and built at SS, and each scheduled pin has an offset
at FF as well. The tree is faster at FF by a ratio that depends on each
branch's share of wire: the tree's LVT buffers lose about 1.7 times their
delay from SS to FF, and a chain of repeaters, offset buffer and wire about
0.6 times. On release 1.1's routed tree the branch from the mean to the
``cfg_clk`` gate scaled 0.71 (gate -131.5 ps at SS and -93.1 ps at FF), and
the branch from the gate to ``cfg_clk_out`` 0.55 (137.8 ps at SS and 75.4 ps
at FF), so one ratio cannot hold both within 15 ps at both corners (finding
A2). From release 1.2 the rule is: the FF offset is the FF offset of the
branch's start (the register mean, or the gate for ``cfg_clk_out``) plus the
SS-to-FF ratio of the pin's own branch times that branch's SS delay, rounded
to the nearest picosecond. The ratios were measured once on release 1.1's
routed tree and are written into ``constraints/skew_schedule.tsv`` as numbers
(columns ``ff_ratio``, ``ff_base`` and ``branch_ss_ps``), never refitted to a
later build: 0.71 for the gate (-125 ps gives -89 ps), 0.55 from the gate for
``cfg_clk_out`` (-89 + 0.55 x 137.8 gives -13 ps), and 0.6 from the mean for
the other pins (-80 ps gives -48 ps). The skew check refuses a schedule whose
FF offset departs from its row's rule. Each scheduled pin must land within
15 ps of its plan at SS and at FF. The mean counts every unscheduled
``core_clk`` and ``cfg_clk`` register of the chip, the partitions' included.

The flow's clock trims measure each pin as the skew check does, at its late
arrival, and count the same mean: the top's registers at their late arrival
in its own view, and each partition's 983 registers at the partition pin's
late arrival plus their mean insertion below it, which the partition's flow
writes beside its timing views. That insertion is taken between early and
late (121.4 ps at SS): on route-r8 the flat late arrival of a partition's
registers was its pin's late arrival plus 118.6 ps, and the partition's own
late figure, 131.4 ps from an ideal clock port, was 12.8 ps high. Release 1.1's trims took the mid
arrival, which left request FIFO 3 at +9.1 ps in their view and +15.7 ps in
the check's. A trim pass runs two sessions, one corner each, because with
both corners loaded a generated clock mixes their latencies: the first, at
FF, measures each pin against its FF offset; the second, at SS, measures
each pin and sizes or moves its chain for both corners together. It takes a
change's effect at FF as 0.6 times its effect at SS (``trim(ff_ratio)``,
the ratio of a buffer's delay), and keeps, of the sizes and taps that it
tries, the one with the smaller of the two errors' larger magnitude. A
partition pin is aimed so that its registers land at the mean, and every
other pin at its offset, with no error allowed for.

The tree's leaves are clustered within 25 um. The limit on clock slew is 60 ps
at TT. After routing, a BUFx8 leaf with 24 register pins stayed under 40 ps
while its pins lay within 50 um of half perimeter, driver included, and one
spread over 69 um reached 84 ps (route-r3). A cluster diameter of 25 um keeps
a leaf's half perimeter near 50 um with the driver placed beside it. The
routed trim also resizes to BUFx16f any tree buffer whose register pins see
more than 62 ps at SS, which is about 56 ps at TT. A leaf over that limit
whose pins spread over more than 60 um of half perimeter is split instead:
the farther half of its pins along its longer side gets a buffer of the
driver's size of its own, at that half's centre and fed from the driver's
input net, since a larger driver does not help a long wire (route-r8: a
BUFx16f leaf of 24 pins over 92 x 4 um, in the rows over layer 1's hit
stores, read 78.0 ps at TT).

Power and other caps
~~~~~~~~~~~~~~~~~~~~

Static IR drop is at most 3% of the supply for each rail, shared as 1% inside
the partition and 2% at the top, since the drops add. For IR analysis each
256 x 32 macro is budgeted at 3 mW and each 32 x 46 macro at 1.5 mW. SLVT
cells are at most 32% of instances. Hold buffers are at most 8% of the
standard-cell area in a partition and 10% at the top.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 3 wide by 2 high at 58% utilization, routed on M1 to M6.
From 22,000 cells of about 0.13 um\ :sup:`2` each, its core is about
2,860 / 0.58 = 4,930 um\ :sup:`2`, or 86 x 57 um. The frozen netlist gave
85.860 x 57.240 um (4,914.6 um\ :sup:`2`), and the outline has been fixed
there since the RTL freeze rather than recomputed from each synthesis.

The eight links enter on the south edge in link order from west to east, and
each ``link_ingress`` sits above its own pins. The comparator tree lies above
the FIFO heads and converges on the north edge center, where the stream,
``core_clk``, the reset, configuration, status and scan pins are. The
``lnk_clk`` tree covers only the southern band. Rails run on M1 and M2 with
straps on M5 and M6, and the supply pins are on M6.

Top
~~~

The four partitions stand in a row along the south edge in layer order, west
to east, with plain channels of 10 um between them. A strip of rows about
4 um high under them holds the link and ``lnk_clk`` port buffers. Above each
partition stand its two hit-store macros (8.36 x 42 um), side by side with
their pins (M4, left edge) facing its join engine. ``axi_regs``,
``clock_reset`` and the ``core_clk`` and ``cfg_clk_out`` pins are at the north
edge center, between the hit stores of layers 1 and 2. The top routes signals
up to M7 and carries power on M8 and M9.

Releases 1.0 and 1.1 stacked the four request FIFOs (6.08 x 16.8 um, 152
signal pins on M4 along one long edge) in one column at the west edge and the
four result FIFOs in one at the east edge. Those columns, about 75 um tall,
set the die at 378.00 x 144.45 um (54,602 um\ :sup:`2`), and the top's own
cells (5,068 um\ :sup:`2`, release-r3) filled about 18% of the rows above the
partitions.

From release 1.2 each edge's four FIFOs stand as a block of two columns by two
rows inside the height of the hit-store band, so that the hit stores set the
die's height. Layer 0's FIFO stands in the outer column of the bottom row,
layer 1's beside it in the inner column, and layers 2 and 3 above them at the
pitch of 19.44 um that the columns used, which keeps one row with core straps
between two FIFOs. The bottom row is level with the hit stores. The west block
is mirrored (MY) and the east block is not (R0), so that the pins of both
columns face the band.

The height, from the partitions' row and the hit stores' row:

.. list-table:: Die height of release 1.2
   :header-rows: 1
   :widths: 50 20

   * - item
     - um
   * - margin, port-buffer strip and partition halo (1.08 + 4.32 + 1.08)
     - 6.48
   * - partition
     - 57.24
   * - channel under the hit stores: the partition's top (63.72 um) plus
       8.64 um, snapped to the 2.16 um grid of the macro rows, puts the
       hit stores at 73.44 um
     - 9.72
   * - hit store
     - 42.00
   * - halo, margin and the rest of the 0.27 um row grid (1.08 + 1.08 + 0.39)
     - 2.55
   * - die height
     - 117.99

With the width of the row of partitions, 378.00 um, the die is
44,600.2 um\ :sup:`2`, within the goal of 45,400 um\ :sup:`2`; the goal
leaves 2.1 um of height, seven rows, for a north channel, which the first
routed run did not need. The FIFO blocks span 73.44 to 109.68 um, inside the
band of 73.44 to 115.44 um, with 8.64 um of rows under them above the
partitions' halo and 7.23 um over them.

The outer column's pins face a channel of their own, 6.016 um wide (the
inner column at a multiple of 0.432 um). Each of its FIFOs has 152 signal
pins on M4, two tracks apart, along its 16.8 um edge. Every net leaves its
pin on M4 and turns in the channel, either to run along it to the rows under
and over the block, or up to M6 to cross the inner column, which blocks M1
to M4. A channel of w um holds w / 0.036 M3 tracks and w / 0.048 M5 tracks:
6 um gives 166 + 125 = 291 vertical tracks, about twice the 152 nets of
the FIFO whose pins face it along a given stretch (the two FIFOs of the
column turn away from each other, the lower one down and the upper one up),
which leaves about half the tracks for the straps, the vias to M6 and
detours. 4 um would give 194 tracks, near the 152 nets at the share of
tracks that a routed ASAP7 channel can use.

At the stated shift the inner column's pin face would stand 1.26 um from
layer 0's first hit store, inside both macros' 1.08 um halos, with M4
obstructed in the macro (finding A1 of the design review). Layer 0's and
layer 3's hit-store pairs, and so their join engines, move inward by
12.096 um (28 steps of the 0.432 um macro grid) and stay over their
partitions, so that 13.36 um (west) and 13.64 um (east) lie between the
inner pin face and the next hit store, about 12.3 um of rows beyond the
halo, as the single column had. Those rows, the outer channel and the rows
under and over a block hold its four queues' logic: about 545 um\ :sup:`2`
for the request queues and 420 um\ :sup:`2` for the result queues, against
about 990 um\ :sup:`2` of rows near each block.

The request and result port pins stay at the west and east edges beside
their blocks, each FIFO's ports spread over the span of its own row: the
34 request ports of two layers share 16.8 um of the west edge, 68 pins on
175 M4 slots, and the 48 result ports of two layers 96 pins on the east
edge. The long hauls keep their registers at both ends (the request capture
flops and head register, and the join engine's result register and the
result queue's receive register), so the shorter band changes no cycle.

The rules of this paragraph and the three before it are checked twice: on
the plan alone in CI (``scripts/check_top_plan.tcl``: die area, the
2 x 2 arrangement with layer 0 in the bottom row of the outer column, the
orientations, the outer channel of at least 6 um, at least 13 um from the
inner pin face to the next hit store, hit stores over their partitions, and
the ports' rows), which refuses a plan with layer 0's hit stores where
release 1.1 placed them; and on the placed database
(``scripts/check_floorplan.tcl``), with the positions that the layout holds.

The top's grid has straps on M5 to M9, with its supply pins on M9 and M7
straps over the partitions' M6 pins. A FIFO draws about 8.8 mA from a
6 x 17 um outline, and fed through the core straps alone the FIFO columns
dropped 7%. Each macro therefore has straps of its own on M5 to M7 over it,
at 1.08 um (M5) and 2.16 um (M6, M7) over the FIFOs and at twice that pitch
over the hit stores, where the top routes across them. The FIFOs' grid has
no halo, so the single row between two stacked FIFOs keeps its core straps.
The hit stores' grid halo is 0.9 um on three sides and 1.6 um on the top,
past the core's edge: with 0.9 um there, the 0.57 um strip between the halo
and the core's top edge held no M7 strap and the grid generator stopped on
it. The row there takes its supply from its rails.

In a block the four FIFOs draw about 35 mA (8.8 mA each: 6.2 mW in the power
run of route-r2) from about 20 x 36 um, where the column drew the same from
6 x 75 um. Each FIFO still reaches M8 through its own M5 to M7 straps, the
path that gave a single FIFO about 1.1% of static drop (route-r2). What the
block adds is the path above M7: sign-off feeds each rail over its M9 straps
and counts M8 and M9 at 0.401 ohm a square, so a FIFO's current that crosses
d um of 1.6 um M8 strap to the nearest M9 strap of its rail meets about
0.25 d ohm. With M9 at 21.6 um, as until release 1.1, the outer column lies
under an M9 pair but the inner column stands 9 to 12 um from the nearest M9
strap of each rail, so the two FIFOs of a row send about 17.6 mA over
roughly 10 um of M8 (about 2.5 ohm, shared among the two or three M8 straps
that cross a FIFO): about 10 mV, 1.4% of the 0.7 V supply, on top of the
FIFO's own 1.1%. The first estimate had taken M8 at the extraction rules'
8.4 mohm a square and found 0.14%; route-r8's sign-off read 2.43% on VDD (at
request FIFO 1) and 2.49% on VSS (at result FIFO 1), both inner-column FIFOs
of the bottom row, against the top's 2% share. M9 is therefore at 10.8 um,
the pitch of M8, with VDD straps at 4.28 um plus multiples of 10.8 um and
VSS straps 2 um east of them, so that a strap of each rail crosses every
FIFO column and the M8 path shrinks to the FIFO's own width. The top routes
no signal above M7, so the denser M9 takes no track. On that grid sign-off
read 1.175% on VDD (at result FIFO 1) and 1.069% on VSS (route-r10, its
second closing trim's database), against release-r3's 1.144% and 1.06%.

Scan
----

Scan flops replace every functional flop except the synchronizers. Each
partition has four chains and the top four of its own, and the top exposes
all twenty. No chain mixes link clock flops with ``core_clk`` flops, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.
The ASAP7 scan flop has an inverted output only, so each chain inverts at
every stage, and the shift test accounts for the parity. In the routed partition the three link
clock chains hold 832 flops each and the ``core_clk`` chain 901. Scan ports are
declared in the RTL, with outputs tied low until the flow stitches them.

Protocol models
---------------

The end-of-event and tag rules of the merge tree and the ownership of the
double-buffered hit store are model-checked in Murphi. The models, what they
cover and what they found are described in the Bonaire-HSM protocol models
reference.

Release 1.3 engineering change
------------------------------

Release 1.3 lets a full-strobe write clear each of the top's 16 core-side
counters and reads ``ID`` as 0x48534D02. The register and timing rules are
in the Bonaire-HSM interface specification, section AXI4-Lite registers.
Release 1.3 is built from ``rtl/`` like every level, and both levels are
laid out with the clear. The functional ECO on the routed top of release 1.2
described below is kept outside the build and CI, and runs at commit
40695fb.

What the ECO froze and what it could change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - rule
   * - ``rtl/``, ``tb/``, ``constraints/`` and the flow of release 1.2
     - unchanged at commit 40695fb, so that ``make`` rebuilt release 1.2's
       databases byte for byte there. The ECO's RTL and testbench changes are
       patches in ``eco/`` applied to copies under
       ``build/bonaire_hsm_eco1/src``.
   * - partition ``hsm_layer``
     - untouched
   * - existing cells of the top
     - don't-touch: none is moved, resized or removed
   * - ports, pins, pin order, outline, clock tree, M8 and M9
     - unchanged. The five new registers are new sinks of the ``cfg_clk``
       tree.
   * - fillers
     - removed before placement and placed again after the last route
   * - new cells
     - placed in free sites beside the logic they serve, sized and buffered
       by the repair
   * - wires on M1 to M7
     - routed again for the changed nets only, and where the router moves a
       neighbour's wire to keep the rules

The stage runs after release 1.2's own stages (``flow/eco1.mk``), one script
a step, each saving its database under ``build/bonaire_hsm_eco1``:

#. The patched RTL is synthesized with release 1.2's settings. This netlist is
   the reference of the equivalence check.
#. The new netlist and release 1.2's final netlist are simulated on the same
   random values of their registers, inputs and macro outputs
   (``flow/scripts/eco1_compare.py``), in segments with different chances of
   a 1 so that address decodes and full strobes are met. A register whose next
   state differs is changed. Where the new next state is the frozen one gated
   by one net of the new synthesis, the frozen cone stays and one AND2 takes
   the gate. Otherwise the cone is copied, cut at every net that has the
   patterns of a frozen net. New registers enter as the flow's scan flop
   (``SDFHx1``), and gates that drive nothing are swept.
#. Fillers are removed and the new cells are legalised with every other cell
   locked.
#. Each new register is clocked from its nearest ``cfg_clk`` leaf, and the new
   registers join chain 19 before its register nearest to them, behind a
   buffer of their own.
#. Before the route the new nets are buffered for slew, capacitance and
   length, and hold is repaired at SS and FF in ``func`` and ``shift``, with
   every frozen cell and net held don't-touch.
#. The changed nets are routed incrementally, with signal routing up to M7.
   A second round repairs the new cells on the extraction of the routed
   database (setup by choosing faster masters of the new cells, hold by
   buffering new nets) and routes again. The final step fills and extracts,
   and nothing changes after the last route.

The ECO's goals are set before the run from the plan and the register
comparison, and are written with the sign-off configuration
``signoff/bonaire_hsm_eco1.toml``:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - figure
     - goal
     - derivation
   * - cells added
     - at most 367
     - 320 cells of the new synthesis, 5 registers and 1 inverter for the
       patch, 1 scan-link buffer, and at most 40 for the clear buffers and the
       repair
   * - cells removed, moved, resized
     - 0
     - every counter keeps its frozen cone behind its clear gate
   * - nets routed again
     - at most 750
     - the 637 nets whose pins the patch changes, 5 for the clock taps and the
       scan link, 40 for the repair, and 10% for neighbours that the router
       moves
