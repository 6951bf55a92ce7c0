Interface
=========

Bonaire-HSM has one clock input for its core, one forwarded configuration
clock, a receiver clock for each of its four layers, and five groups of data
ports. All ports are active high unless their name ends in ``_n``. Bus bits
are numbered from 0, and the field of layer ``k`` (or link ``j``) in a packed
bus is the ``k``-th slice from the least significant end.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 20 40

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 891.07 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - AXI4-Lite ARESETn
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - ``core_clk`` divided by 2, forwarded to the AXI4-Lite master
   * - ``lnk_clk_0`` to ``lnk_clk_3``
     - in
     - 1 each
     -
     - receiver clock of layer ``k``, 8316.7 ps
   * - ``lnk_rst_n_0`` to ``lnk_rst_n_3``
     - in
     - 1 each
     - asynchronous
     - link reset of layer ``k``
   * - ``rxK_valid`` (``K`` = 0 to 3)
     - in
     - 8
     - ``lnk_clk_K``
     - link word valid, bit ``j`` for link ``j``
   * - ``rxK_header``
     - in
     - 8
     - ``lnk_clk_K``
     - link word is a control word
   * - ``rxK_data``
     - in
     - 256
     - ``lnk_clk_K``
     - link word, bits ``32j+31:32j`` for link ``j``
   * - ``req_valid``
     - in
     - 4
     - ``core_clk``
     - road request valid, bit ``k`` for layer ``k``, registered at the port
   * - ``req_ready``
     - out
     - 4
     - ``core_clk``
     - request queue of layer ``k`` accepts a word, from a register
   * - ``req_data``
     - in
     - 128
     - ``core_clk``
     - request word, bits ``32k+31:32k``, registered at the port
   * - ``run_valid``
     - out
     - 4
     - ``core_clk``
     - hit-run result valid
   * - ``run_ready``
     - in
     - 4
     - ``core_clk``
     - track fitter accepts a result
   * - ``run_data``
     - out
     - 184
     - ``core_clk``
     - result word, bits ``46k+45:46k``
   * - ``axi_*``
     - 
     -
     - ``cfg_clk_out``
     - AXI4-Lite slave, listed below
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``test_clk``
     - scan chain inputs: 4 per layer (``4k+3:4k``), then 4 for the top
   * - ``scan_out``
     - out
     - 20
     - ``test_clk``
     - scan chain outputs, in the order of ``scan_in``

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Its ports are
``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and
``axi_rresp[1:0]``. The protection signals are not used and are not ports.
Inputs are sampled, and outputs change, on the rising edge of ``cfg_clk_out``.

``cfg_clk_out`` is high for the first half of every second ``core_clk`` cycle
and low otherwise, so its rising edges are ``core_clk`` rising edges. It keeps
running through a core reset. After a core reset its phase is set again: it
rises on the ``core_clk`` edge after the one at which ``req_ready`` first
rises, and on every second edge from then on. A ``cfg_clk_out`` high phase can
therefore be followed by a low phase one ``core_clk`` cycle longer than usual.

In scan shift the chip drives one test clock onto ``core_clk`` and every
``lnk_clk_K``. Scan ports have no function in mission mode, and ``scan_en``
must be low there.

Partition ports
---------------

Each ``hsm_layer`` partition (``u_layer0`` to ``u_layer3``) has these ports.
Its link ports connect straight to the top's ``rxK_`` ports of its layer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 20 40

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, already synchronized in the top
   * - ``lnk_clk``
     - in
     - 1
     -
     - receiver clock
   * - ``lnk_rst_n``
     - in
     - 1
     - asynchronous
     - link reset
   * - ``rx_valid``, ``rx_header``, ``rx_data``
     - in
     - 8, 8, 256
     - ``lnk_clk``
     - the eight links
   * - ``hit_valid``
     - out
     - 1
     - ``core_clk``
     - merged stream word valid, registered
   * - ``hit_end``
     - out
     - 1
     - ``core_clk``
     - the word is an end marker
   * - ``hit_data``
     - out
     - 32
     - ``core_clk``
     - hit word, or marker fields
   * - ``cfg_link_mask``
     - in
     - 8
     - ``core_clk``
     - bit ``j`` set: link ``j`` is ignored
   * - ``stat_sel``
     - in
     - 5
     - ``core_clk``
     - counter select
   * - ``stat_data``
     - out
     - 16
     - ``core_clk``
     - selected counter, registered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - ``test_clk``
     - scan

The merged stream has no ready signal. The top accepts a word on every cycle.

Link words
----------

A link word is 32 bits with ``valid`` and ``header`` flags, sampled on the
rising edge of ``lnk_clk``. Each event on a link is an event header, its hits
in non-decreasing superstrip order, and a trailer.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - header
     - bits 31:28
     - word
   * - 0
     - any
     - hit: superstrip in bits 31:16, hit data in bits 15:0
   * - 1
     - 0x1
     - event header: event tag in bits 7:0, other bits 0
   * - 1
     - 0x2
     - trailer: event tag in bits 7:0, other bits 0
   * - 1
     - other
     - reserved, dropped at the ingress FIFO

The event tag is 8 bits and counts up by one for each trigger, wrapping at 256.
Tag ``a`` is older than tag ``b`` when ``(b - a) mod 256`` lies in 1 to 128,
and newer when it lies in 129 to 255. Tag arithmetic below is always modulo 256.

Merged stream
-------------

The partition emits the hits of one event, over all eight links, in ascending
merge key, followed by exactly one end marker. The merge key is the superstrip
followed by the 3-bit link index, so hits of different links never tie. Hits
of one link with one superstrip keep their arrival order. A hit leaves on
``hit_data`` unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``hit_data`` bits
     - end marker field (``hit_end`` = 1)
   * - 7:0
     - event tag
   * - 8
     - truncated: some link's part of the event was closed without its trailer
   * - 9
     - dropped: some link refused hits of this event at its full ingress FIFO
   * - 10
     - mismatch: some trailer carried a tag other than the event's
   * - 31:11
     - 0

Request and result words
------------------------

A road request group is the requests of one event, in non-decreasing
superstrip order, followed by exactly one end word. The result group of an
event is its road-tagged hits followed by exactly one end word. An end word
carries no request or hit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - request bits
     - field
   * - 15:0
     - superstrip
   * - 28:16
     - road tag (13 bits)
   * - 29
     - end of event
   * - 31:30
     - reserved, ignored

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - result bits
     - field
   * - 31:0
     - the stored hit word (superstrip in bits 31:16)
   * - 44:32
     - road tag of the request
   * - 45
     - end of event

On a request end word (bit 29 set), bits 7:0 carry the event tag and bits 28:8
are ignored. On a result end word (bit 45 set), bits 44:32 are 0 and the hit
field carries the event's tag and flags:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - result end word field
   * - 7:0
     - event tag of the stored hits
   * - 10:8
     - the merged stream's truncated, dropped and mismatch flags
   * - 11
     - overflow: the event had over 256 hits, and those past 256 were dropped
   * - 12
     - cut: the join stopped at the read limit
   * - 13
     - tag: the request group's end word carried another tag, so the results of
       this group belong to no event and must be discarded
   * - 31:14
     - 0

Join
----

Each stored event is joined with one request group. For each request, in
group order, the result group holds every stored hit whose superstrip equals
the request's, in merge order, each with the request's road tag. A request
whose superstrip is lower than the highest earlier superstrip in its group
yields no result. A request equal to it is a repeat and yields the run's hits
again.

Every request group yields exactly one result end word. The join knows the
tag of the next request group once it has seen one end word since the last
core reset: groups arrive in event order, so the next one carries the last
end word's tag plus one. It pairs the oldest stored event with the next group
as follows.

- The next group's tag is known and older than the stored event's: the group
  is discarded without a read, one request a cycle. Its end word carries the
  group's tag with the tag flag set and bits 12:8 clear, and the stored event
  is kept.
- The next group's tag is known and newer than the stored event's: the stored
  event's group was lost, so the event is released without a join as soon as
  it is stored, without waiting for that group, and counted as lost.
- Otherwise the event is joined with the group, and the group's end-word tag
  is compared with the event's. Equal: the result end word carries the
  event's tag and flags. Different: the end word carries the event's tag and
  flags, with the tag flag set. A group older than the event keeps the event for the next
  group, and a group newer than the event releases it.

A group is paired, and so also discarded, only once an event is stored.
Until then its requests wait in the request queue, and ``req_ready`` may fall.
After any reset, at most one group is therefore joined with the wrong event,
and its results are flagged. Every later group is either joined with its own
event or discarded without reads.

A read is one access of the hit store by the join. The join keeps a position
in the stored hits, starting at the first. For a request whose superstrip is
above every earlier one in its group and not above the last stored hit, it
reads from the position on until it has read a hit with a higher superstrip,
which becomes the position, or the last hit. A hit read as the end of a run is
not read again. A request above the last stored hit, or below the highest
earlier superstrip in its group, needs no read. A repeated superstrip reads
its run once more for each repeat, and no further. An event of 256 hits in 64
runs of 4, whose 128 requests name each run twice, therefore takes 512 reads.
Reads count for each pairing of an event and a group. If the join needs a read
after ``READ_LIMIT`` reads, it stops and discards the rest of the request group
up to its end word, and the end word has the cut flag set. A group that needs
exactly ``READ_LIMIT`` reads is not cut.

Throughput
----------

Per layer, one event of up to 256 hits, 128 requests and 512 reads is joined
every 1,122 core cycles, with requests offered on every cycle and
``run_ready`` high. A read takes two cycles. A request that needs no read
takes one cycle, unless it is discarded while the join reads for an earlier
request. A discarded group takes one cycle a request.

Once the event that a group will be paired with has stored its first hit, and
the group's tag is known, every request of the group but its first that lies
below that hit is removed in the request queue, without a join cycle. Once the
event is complete, so is a request above its last hit and every later request
of that group. Requests paired with an event without hits take one join cycle
each. Removing a request changes no result, read count or cut. The links can deliver at most 0.857 words per core cycle,
and the merged stream carries one word per cycle. A hit reaches the hit store
within 10 core cycles of leaving its ingress FIFO.

Ingress overflow
----------------

Each link has an ingress FIFO of ``INGRESS_DEPTH`` entries (8) and a head
register, which holds the oldest word once it has been read from the FIFO. A
hit is refused while fewer than two FIFO entries are free, so header and
trailer words are kept. A link whose head word waits therefore holds
``INGRESS_DEPTH`` + 1 words: at depth 8, eight hits and the trailer. Refused hits are counted, and the link's next trailer carries their count
(saturating at 255) into the core domain, where it sets the dropped flag of the
event if the trailer's tag is the expected one. The count is cleared whenever
a header or trailer is written into the FIFO.

A control word that meets a full FIFO is dropped. From then on the link
refuses every word, hits and trailers alike, until a header can be written.
Without this rule, a lost trailer and a lost header would let the next event's
hits enter the open event. The kept header then closes the open event as
truncated through the tag rules below.

Event alignment
---------------

The partition keeps one expected event tag. A link waiting for an event drops
hits, trailers and headers older than the expected tag. A header with the
expected tag opens the link's part of the event. A header newer than the
expected tag, or any header met inside the event, closes the link's part as
truncated and stays at the FIFO head for the next event. A trailer closes the
link's part, and sets the mismatch flag when its tag differs from the expected
tag. When every unmasked link has closed its part, the partition emits the end
marker and the expected tag advances by one. A header that is several tags
ahead therefore produces one empty, truncated event for each skipped tag.

After ``core_rst_n`` the expected tag is taken from the first header that
reaches a FIFO head (the lowest link on a tie). No end marker is formed while
every link is masked, or before the expected tag is known.

A link's refused-hit count is added to its counter when a trailer of that
link leaves the FIFO, whether the trailer closes the link's part or is
dropped as old. Only a closing trailer with the expected tag sets the dropped
flag. A trailer that reaches a waiting link is dropped. After a control word
is dropped at a full FIFO, every word is refused until a header can be
written, and that header clears the count before any later trailer.
Counter 25 counts every closing trailer whose tag differs, so one event can
count several times. A change of ``cfg_link_mask`` takes effect one cycle
after it reaches the partition.

Hit store
---------

Each layer has two 256-word hit buffers. One fills from the merged stream
while the other is joined. A hit past the 256th of its event is dropped and
sets the overflow flag. At an end marker the filled buffer is complete. The
buffers swap as soon as the join has released its buffer. An event whose first
hit arrives while no buffer is free is lost whole and is counted as lost. An
event that has started filling is never lost.

An event without hits takes no buffer. Its end marker is kept as a record in a
queue of four entries that holds the complete events in tag order, the two
buffers and up to two records. Consecutive events without hits that carry the
same flags share the last record, so a burst of skipped events (section Event
alignment) needs one. An event without hits that finds no record to share and
no free one is lost and counted as lost. The join takes the events in the
queue's order. Releasing older stored events (section Join) releases only
complete ones.

Resets
------

Every reset input is asynchronous and is synchronized on both edges before any
logic uses it, so a reset that falls or rises between two clock edges takes
effect at a later edge. A port's ready signal falls one edge before the logic
behind it enters reset and rises one edge after the logic has left it, so no
transfer completes on an edge at which its logic is in reset. The core is in
reset at the ``core_clk`` edges from the one after ``req_ready`` falls to the
one before it rises.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what it alone does
   * - ``core_rst_n``
     - ``req_ready`` and ``run_valid`` are low, and results held at the
       output are lost. The request and result queues,
       hit stores, join engines, merge trees and core-side counters are
       cleared, and every ingress FIFO is emptied. Link words are dropped and
       not counted. AXI4-Lite reads of core-side counters return SLVERR.
       Configuration registers keep their values.
   * - ``cfg_rst_n``
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low, pending
       responses are cancelled, and the configuration registers return to
       their reset values, under which traffic continues.
   * - ``lnk_rst_n_K``
     - Link words of layer ``K`` are dropped. Each of its links that is inside
       an event closes its part at once as truncated. The expected tag holds,
       and after release the alignment rules above close the skipped events.
       The other layers are untouched.

An ingress FIFO is emptied by either of its resets. Each side stays in reset
until the other side has entered it.

A link reset reaches the core side of its layer through a two-flop
synchronizer, and link words reach a FIFO head through the FIFO's own pointer
synchronizers. The ports therefore define neither the ``core_clk`` edge at
which a link reset acts on the words already in a FIFO, nor how many link
words the FIFO's reset drops after ``lnk_rst_n_K`` rises. A word that stands
at a FIFO head in the first cycle of the FIFO's reset, after a link reset or a
core reset, is either emptied with the FIFO or taken as if the reset had acted
one edge later, and both outcomes are allowed. A trailer at the head of a waiting link may thus add its refused-hit
count to counter ``3j + 1`` or not, and after a core reset a header at the
head may set the expected tag or not. A header that arrives in the link cycles
after the release may open its link's part of the event, or be dropped, which
leaves that part truncated. The links of one layer may differ in each of
these. A link whose header was dropped waits for its next header and holds its
layer's merge until then, so the other links of the layer refuse hits, and can
drop control words, meanwhile. The events affected carry the dropped or
truncated flag.

AXI4-Lite registers
-------------------

One write and one read are handled at a time. Address bits 1:0 are ignored.
The write address and data may arrive in different cycles, and each is held
until the other has arrived. The master first samples ``axi_bvalid`` high at
the ``cfg_clk_out`` edge after the one that completes the write, and
``axi_rvalid`` at the second edge after the one that accepts the read. The
read returns the counter value of the cycle after acceptance. ``axi_wstrb`` must be
all ones, and a write with another strobe is ignored and answered with SLVERR.
Unmapped addresses, and writes to read-only registers, are answered with SLVERR
and read data 0.

Release 1.3 lets a write clear the top's counters (access RC below) and reads
a new ``ID``. It also changes the rules of the ``READ_LIMIT`` and
``LINK_MASK`` rows of section Shared resources, of events without hits
(section Hit store and the hit-store fill and join row) and of the requests
paired with such an event (section Join). Release 1.2's rules are in the
documents of its commit, 7f356bb. In release 1.2 the four RC counters are
read-only, and a write to them is answered with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 15 15 10 15 45

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x48534D02
     - design identifier, 0x48534D01 in release 1.2
   * - 0x004
     - ``LINK_MASK``
     - RW
     - 0
     - bit ``8k+j`` ignores link ``j`` of layer ``k``
   * - 0x008
     - ``READ_LIMIT``
     - RW
     - 540
     - bits 9:0, reads per event before the join stops, bits 31:10 read 0
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - bit 0: core in reset
   * - 0x040 + 0x10k
     - ``EVENTS_k``
     - RC, core
     - 0
     - result end words sent by layer ``k``, discarded groups' included,
       each counted on the ``core_clk`` edge after the ``run_`` handshake
       that takes it
   * - 0x044 + 0x10k
     - ``HITS_LOST_k``
     - RC, core
     - 0
     - hits dropped past 256, hits of lost events, and hits of events
       released without a join
   * - 0x048 + 0x10k
     - ``CUTS_k``
     - RC, core
     - 0
     - joins stopped at the read limit
   * - 0x04C + 0x10k
     - ``TAG_ERRORS_k``
     - RC, core
     - 0
     - request groups whose tag differed, discarded older groups, events
       released without a join, and events lost at the hit store
   * - 0x100 + 0x80k + 4s
     - ``LAYER_k_s``
     - RO, core
     - 0
     - counter ``s`` of partition ``k`` (``stat_sel`` = ``s``)

A write with all strobes to an RC counter clears it and is answered with OKAY.
The write data is ignored. The clear is registered on the ``cfg_clk_out`` edge
that completes the write (edge W) and acts on the next two ``core_clk`` edges,
W + 1 and W + 2, where it wins over a count. The counter therefore reads 0
from edge W + 1, loses every count made up to and including edge W + 2, and
counts again from edge W + 3. A write to an RC counter is answered with SLVERR
and clears nothing when its strobe is not all ones, or when the core is in
reset at edge W. ``LAYER_k_s`` stay read-only.

Counters are 16 bits, read as bits 15:0, and wrap. ``stat_data`` shows the
selected counter as it stood at the end of the previous cycle. A read of ``LAYER_k_s``
with ``s`` from 26 to 31 returns 0 with OKAY, also while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``stat_sel``
     - partition counter
   * - ``3j``
     - hits of link ``j`` merged
   * - ``3j + 1``
     - hits of link ``j`` refused at its full FIFO, as carried by its
       trailers
   * - ``3j + 2``
     - events in which link ``j``'s part was truncated
   * - 24
     - end markers emitted
   * - 25
     - trailers whose tag differed from the expected tag

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - requests that meet
     - release
     - outcome
   * - AXI4-Lite write and read of one configuration register
     - 1.2, 1.3
     - A read accepted on or before the edge at which the write completes
       (the edge that accepts the later of its address and data) returns the
       value from before the write. A read accepted on a later edge returns
       the new value. The two channels are independent, so either order is
       allowed.
   * - a counter read while it counts
     - 1.2, 1.3
     - ``EVENTS_k``, ``HITS_LOST_k``, ``CUTS_k`` and ``TAG_ERRORS_k`` return
       every count made up to and including the ``core_clk`` edge after the
       accepting edge. ``LAYER_k_s`` returns every count made up to and
       including the accepting edge, because ``stat_data`` is registered in
       the partition. A later count is seen by the next read.
   * - a read of a core-side counter, or of ``STATUS``, and a core reset
     - 1.2, 1.3
     - The value is taken at the second ``core_clk`` edge after the accepting
       edge. If the core is in reset at that edge, a counter read returns
       SLVERR with data 0, and ``STATUS`` bit 0 reads 1, also when the read
       was accepted before the reset began.
   * - configuration write while the core is in reset
     - 1.2, 1.3
     - Accepted and answered with OKAY, because the AXI4-Lite slave is reset
       by ``cfg_rst_n`` only. ``LINK_MASK`` and ``READ_LIMIT`` take the new
       value and read it back at once, and the layers use it from the first
       cycle after the core leaves reset.
   * - configuration write while a layer is in link reset
     - 1.2, 1.3
     - Accepted as at any other time. The layer's core side keeps running and
       uses the new value as described in the next two rows, and the link
       reset neither delays nor undoes it.
   * - ``LINK_MASK`` write while a link is inside an event
     - 1.3
     - The new mask acts from the second ``core_clk`` edge after the write
       completes. Which mask a header or trailer meets that reaches its FIFO
       head near that edge is free, as for a link reset (section Resets).
       A ``cfg_rst_n``, which returns ``LINK_MASK``
       to 0, acts as a write of 0. A link masked inside an event leaves it at
       once: its remaining words are dropped, and the event ends without it
       and without a truncated flag for it. An event has begun once an
       unmasked link has opened or closed its part. A link unmasked after
       that takes part from the next event. Until the end marker it shows
       its end as a masked link does, without a flag, and drops its words up
       to a header newer than the expected tag. The other links and the
       merge order are not affected. A link unmasked before the event has
       begun takes part in it. When every link was masked inside an event,
       the event ends at the first unmask with the hits that had left,
       without a flag, and the unmasked links take part from the next event.
   * - ``READ_LIMIT`` write during a join
     - 1.3
     - The join compares its reads with the register on every cycle, so the
       new limit applies to the join in progress, to reads issued from the
       second ``core_clk`` edge after the write completes. A join that has
       already made as many reads as the new limit stops before its next
       read, and its end word has the cut flag set. Once the requests that
       the join holds (the current one, the next one and up to four repeats)
       need more reads than the limit allows, it discards the later requests
       of the group at once. A limit raised after such a discard takes none
       of them back. The requests held are then joined under the new limit,
       and the end word has the cut flag set.
   * - configuration write and ``cfg_rst_n``
     - 1.2, 1.3
     - No write is accepted in the reset, because ``axi_awready`` and
       ``axi_wready`` are low. A write of which only the address or only the
       data had been accepted when the reset is taken is dropped without a
       response.
   * - write to a core-side counter
     - 1.2
     - Answered with SLVERR, and the counter is unchanged.
   * - counter clear and a count of the same counter
     - 1.3
     - The clear completed on edge W wins over a count on edge W + 1 or
       W + 2, so counts made on either edge are lost, as is every earlier
       count. The first count kept is one made on edge W + 3. For
       ``EVENTS_k``, an end word taken at the ``run_`` port on edge W + 1 or
       earlier is lost, and one taken on edge W + 2 reads as 1.
   * - counter clear and a read of the same counter
     - 1.3
     - A read accepted on edge R returns the counter after edge R + 1. A read
       accepted one ``cfg_clk_out`` cycle before the clear (R = W - 2) returns
       the value from before it. A read accepted on the clear's own edge
       (R = W) returns 0, unlike a read of a configuration register on the
       edge of its write. A read accepted one cycle after the clear (R = W + 2)
       returns the counts of edge W + 3. The two channels are independent, so
       either order is allowed.
   * - counter clear while the core is in reset
     - 1.3
     - Answered with SLVERR when the core is in reset at edge W, as a counter
       read is, and nothing is cleared. The counter reads 0 after the reset.
   * - counter clear on the first edge after a core reset
     - 1.3
     - The first ``cfg_clk_out`` edge after a core reset is the ``core_clk``
       edge after the one at which ``req_ready`` rises, and the core has left
       reset by then. A clear completed on it is answered with OKAY and acts.
   * - counter clear and ``cfg_rst_n``
     - 1.3
     - No clear is accepted in the reset, because ``axi_awready`` and
       ``axi_wready`` are low, and a clear offered in the reset and withdrawn
       before its end changes no counter. A clear still offered when the
       reset ends is accepted on the first edge at which both ready signals
       are high, answered with OKAY, and acts. A clear of which only the
       address or only the data had been accepted is dropped as any write.
   * - counter clear with a strobe other than all ones
     - 1.3
     - Answered with SLVERR, and the counter is unchanged.
   * - counter clears written back to back
     - 1.3
     - A write is accepted at most on every second ``cfg_clk_out`` edge, four
       ``core_clk`` edges apart, because the ready signals are low while its
       response is pending. Each clear acts on its own counter alone, for
       different counters of one layer and for the same counter of
       different layers alike.
   * - counter clear while a layer is in link reset
     - 1.3
     - Accepted and answered with OKAY as at any other time, and the clear
       acts, since the layer's core side keeps running. A link reset held
       across event boundaries still leaves one result end word for each
       request group. The events that it skipped are emitted as empty,
       truncated events by the rules of section Event alignment and stored
       without a hit buffer (section Hit store), each joined with its own
       group.
   * - write to ``LAYER_k_s``
     - 1.2, 1.3
     - Answered with SLVERR, and the counter is unchanged.
   * - hit-store fill and join
     - 1.3
     - Always on different buffers. An end marker that completes a fill while
       the other buffer still holds an unreleased event waits, and the
       buffers swap on the edge at which the join releases that event, also
       when the end marker arrives on that edge. While a completed event
       waits, the first hit of the next event is lost with its whole event.
       This includes a first hit that the hit store takes on the release
       edge itself, because the freed buffer takes words from the next cycle
       on. An event without hits needs no buffer (section Hit store).
   * - a request group offered while its event is still filling
     - 1.2, 1.3
     - The join pairs an event with a group only once the event's end marker
       is stored and the join has released the event before it. Until then
       the group's requests wait in the request queue, which may remove some
       of them while the event fills (section Throughput). Removing a request
       changes no result, so the results and the flags of the group do not
       depend on how far the event had filled when the group arrived.
   * - request queue push when full
     - 1.2, 1.3
     - Impossible, since ``req_ready`` is low. From empty queues, while the
       join takes no request, a layer accepts 42 words offered in a row, and
       ``req_ready`` is low from the edge that accepts the 42nd.
   * - request queue pop when empty
     - 1.2, 1.3
     - The join waits. A request can leave the queue toward the join from the
       edge after the one that accepts it. In a layer whose queues are empty
       and whose join waits with its event stored, the first result of a
       request on the first stored hit is taken at the run port 12 cycles
       after the edge that accepts the request, with ``run_ready`` high.
   * - result queue push when full
     - 1.2, 1.3
     - the join waits
   * - result queue pop when empty
     - 1.2, 1.3
     - ``run_valid`` stays low. A result is held, with ``run_valid`` high and
       ``run_data`` unchanged, until ``run_ready`` takes it.
