Protocol models
===============

The end-of-event and tag rules of the merge tree and the ownership of the
double-buffered hit store are checked in two Murphi models before the RTL of
those units is written. Both models use 3-bit event tags, starting at tag 6 or
7 so that every run wraps to tag 0. A distance of half the tag range (4) stands for
128. Every check is an assertion or invariant of the model, and a message that
a state does not expect stops the run with an error. Every field that holds no
value is undefined, so a read of a stale hit or an idle register is also an
error. ``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on two threads. It fails on any error, on a run
longer than five minutes, and on a log without "No error found". It runs
outside CI.

Merge model
-----------

``model/murphi/merge_events.m`` holds the messages of one layer, scaled down
to a four-link tree. Each link sends two events, then the header of the next
event. That header stands for later traffic, so it is offered until it is kept.
Link 0 sends up to two hits an event and starts with the trailer of the event
before, so that its FIFO can be full when a trailer arrives. Link 1 sends up to
one hit an event. Links 2 and 3 carry control words only. They are driven by
one source in the same link cycles. Superstrips are 0 and 1. Each ingress FIFO
has two entries, so a hit is accepted only into an empty FIFO. The link reset
of the layer is one pulse, fired at most once at any point of the traffic. The
core side is one deterministic rule per core cycle. It first applies the event
check at every FIFO head and then, if no head changed, pops one hit or emits
the end marker through three merge nodes. Link words and core cycles
interleave freely, so any ratio of link rate to core rate is covered.

The model checks the following:

- order: the hits of an event leave in ascending merge key (superstrip, link,
  arrival), there is one end marker per event, and markers come in tag order
- ownership: every hit leaves in the event whose marker follows it, so no hit
  of event N leaves in event N+1 or the reverse, and no hit leaves twice
- data: an event whose marker has no flag lost no hit, and a marker with the
  dropped flag belongs to an event that had a hit refused at ingress
- deadlock: until both events have their end markers, some rule is enabled.
  The state graph has no cycle other than the final idle rule, so this also
  shows that both markers are always emitted.

Left out: link masking, the core reset and the pick-up of the expected tag
after it, words that arrive while a long link reset is held, the synchronizer
latency of the FIFOs (covered by free interleaving), the fixed registers after
the merge root, the counters, skew between links 2 and 3, and a second hit of
one event on links 1 to 3.

Join model
----------

``model/murphi/hit_store_join.m`` holds the fill, swap and join of one layer,
one rule firing per core cycle. The merged stream, the request port and
``run_ready`` are chosen freely in every cycle. The run starts with one empty
event stored and its join begun, and its request group is one end word. Three
more events of up to three hits then fill two buffers of two hits each, so the
past-capacity rule and the loss rule are both reached, and a lost event can be
followed by a stored one. Their request groups hold up to two requests each,
with superstrips 0 and 1, and enter a two-entry request queue. The neighbor may
skip one group. The read limit is 3 and the result queue has two entries.

The model holds every table of the unit as a register: the fill pointer and
fill state, the full flag of each buffer, the join pointer, the join state, the
address register, the run start, the previous superstrip, the read count, the
read data register, the tag of the next group and the pending end word.
Register updates take effect at the end of the cycle. A buffer released by the
join can be filled from the next cycle, and a buffer completed by an end marker
can be joined from the next cycle. The only stalls are those of the plan (an empty request queue, a full
result queue, which holds the read data, and a completed fill that waits for
the join to release its buffer). The only bypasses are the prefetch register,
which lets the data cycle of the last read of a request load the first address
of the next request, and the read data register, which keeps the hit that
ended a run for the next request. The join loop takes two cycles per read.

The model checks the following:

- ownership: the join reads only a buffer that holds a stored event and is not
  being filled, and the fill writes only a buffer that holds no stored event
  and is not being joined
- data: every result is a stored hit of the event paired with the group, with
  the request's superstrip, and an equal-tag pairing without the cut flag gives
  exactly the hits that its requests select
- order: the results of a request come in address order, stored events are
  joined in stream order, and an equal-tag pairing joins the group of the same
  event
- alignment: a group is joined with another event's hits at most once after
  the start and once after each skipped group
- deadlock: from every state the join can drain to idle or to waiting on an
  empty request queue, with the stream ended and the result queue empty (a
  liveness property)

Left out: the truncated, dropped and mismatch flags of the merged stream, which
the join only passes through, requests whose superstrip is lower than the one
before (the request source never sends them), the fixed latency from the merge
root to the hit store, the core reset and the counters.

Results
-------

Both runs were measured with ``make model`` (rumur 2025.02.02, two threads),
which took 2 min 56 s of wall time in all.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``merge_events``
     - 11,399,511
     - 44,209,156
     - 72 s
     - no error found
   * - ``hit_store_join``
     - 1,784,621
     - 21,472,019
     - 99 s
     - no error found

The first merge model gave every link its own source and let the link reset
be held across link words. It had not finished after five minutes, with over
70 million states explored, and was cut down to the size above. A join model
with four events and no stored event at the start had not finished after five
minutes either.

Findings
--------

With the rules of the Bonaire-HSM interface specification, the models found
the faults below. The first, second and fourth stand against the current text
of the specification. Each trace below is in the order of the model's
rules, and ``T(t)`` and ``H(t)`` are a trailer and a header with tag ``t``.

**Two dropped control words let one event take in the next event's hits.**
The rule of the section Ingress overflow drops a control word that meets a full
FIFO. When both the trailer of event N and the header of N+1 are dropped, the
link is still inside N when the hits of N+1 arrive, and they are merged into N.
This was found after 39,330 states:

#. Link 0 writes ``T(6)`` and ``H(7)``, and its FIFO is full.
#. The hit of event 7 on link 0 is refused. ``T(7)`` and ``H(0)`` are dropped.
#. The core drops ``T(6)`` as older and opens link 0's part of event 7 at
   ``H(7)``.
#. The first hit of event 0 enters the empty FIFO and is merged into event 7.

The model's rule is that after a control word has been dropped, the link
refuses every word until a header can be kept, and the refused hits are
counted. The kept header then closes event N as truncated and event N+1 as
empty and truncated.

**The drop count of a lost trailer sets the dropped flag of another event.**
The section Event alignment leaves the count of a trailer dropped at a full
FIFO on the link side for the next trailer, and that trailer belongs to N+1.
This was found after 851,167 states:

#. Link 0 writes ``T(6)`` and ``H(7)``, and its FIFO is full. A hit of event 7
   is refused, and ``T(7)`` is dropped.
#. ``H(0)`` is kept and closes link 0's part of event 7 as truncated.
#. Link 0 sends event 0 complete. ``T(0)`` carries the count of event 7.
#. Event 0 has lost nothing, yet its end marker has the dropped flag.

A trailer whose tag differs from the expected tag met the same fault. After
``T(7)`` and ``H(0)`` were dropped and a hit of event 0 was refused, ``T(0)``
closed link 0's part of event 7 and set both mismatch and dropped on event 7.
The model's rule is that the refused count is cleared when a header is kept,
because the event whose trailer was lost is already flagged truncated. A
closing trailer sets the dropped flag only when its tag equals the expected
tag.

**A mismatch persisted when the join was faster than the fill.** An earlier
text of the section Join released "every stored event older than the group's
tag plus one" after a newer group. When the next event was not yet stored at
that moment, it was paired later with the group that follows its own, and so
was every event after it. This was found after 32,419 states:

#. Event 7 is stored in buffer 0, and event 0 starts to fill buffer 1.
#. The neighbor skips group 7. Group 0 is paired with event 7 and is newer, so
   event 7 is released with the tag flag.
#. The end marker of event 0 arrives one cycle later. Group 1 is paired with
   event 0 and is newer, so event 0 is released with the tag flag.
#. Event 1 will meet group 2 in the same way. No pairing is ever equal again.

The current text derives the tag of the next group from the last end word and
releases a stored event whose next group is newer before any join. The model
follows the current text and passes. In the trace above, event 0 is now
released as lost when it is stored, and event 1 is joined with group 1.

**A trailer at a waiting link closes an event without a flag.** The section
Event alignment lets a trailer close the link's part but does not say that a
part closed without its header is truncated. When a link reset empties the
FIFOs after the headers, the hits that follow are dropped at the waiting
links, and the trailers close the event clean. This was found after 240,973
states:

#. Link 0 writes ``T(6)`` and ``H(7)``, and links 1 to 3 write ``H(7)``.
   Link 0's hit of event 7 is refused at its full FIFO.
#. The link reset empties every FIFO before the core opens any part.
#. Every link writes ``T(7)``, and each trailer closes its link's waiting
   part.
#. The end marker of event 7 has no flag, although link 0's hit was lost.

The interface now states that a trailer which reaches a waiting link is
dropped. The link's part then closes as truncated at the next header, which is
newer than the expected tag. The merge model passes with this rule
(12,191,171 states). It closes such an event later than a rule in which the
trailer itself closes the part, by up to a trigger period. All links of a
layer share one link reset, so they all wait for that header together, and no
FIFO fills meanwhile.

Decisions
---------

These rules were fixed where the interface specification leaves a case open,
or where a finding above calls for a change of its text.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - rule
   * - tag distance of exactly 128
     - Older, as the section Link words states (1 to 128). With 2-bit tags the
       merge model reached this case after a link reset, with one link two
       events ahead of the expected tag, so the models use 3-bit tags.
   * - trailer at a waiting link
     - Every trailer that reaches a waiting link is dropped, and the next
       header closes the missed part as truncated. The rule in which a trailer
       with the expected tag closes the part at once also passes the model; it
       closes the event sooner but needs a third way to close a part.
   * - dropped control word
     - After a control word has been dropped at a full FIFO, every word is
       refused until a header can be kept.
   * - drop count
     - The count of refused hits is cleared when a header is kept. A closing
       trailer with a tag other than the expected tag sets the mismatch flag
       only.
   * - expected tag during a link reset
     - The expected tag advances only with an end marker. A marker is still
       emitted during the reset once every link has closed its part.
   * - read limit on a kept event
     - The read count belongs to one pairing. An event kept for the next group
       starts again from zero reads.
   * - empty event without a free buffer
     - The model loses an end marker that arrives while no buffer is free, as
       a hit is lost, and counts the event as lost. The design keeps such an
       event as a record without a buffer (interface specification, section
       Hit store), which the model does not yet describe.
   * - swap timing
     - A buffer released by the join can be filled from the next cycle, and a
       completed buffer can be joined from the cycle after its end marker.
       Queue full and empty states are taken at the start of the cycle.

Directed tests
--------------

Each finding and each decision that changes what is seen at the ports becomes
a directed test of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - test
     - stimulus and expected result
   * - double control drop
     - On one layer, link 1 sends the header of event N-1 and then pauses for
       ``INGRESS_DEPTH`` + 6 link words, while links 2 to 7 send short events.
       Meanwhile link 0 sends ``INGRESS_DEPTH`` - 2 hits, the trailer of N-1,
       the header of N, 3 hits of N, the trailer of N and the header of N+1.
       Link 0's FIFO is full from the header of N on. Link 1 then resumes, and link 0 sends 2 hits and the
       trailer of N+1, followed by two clean events. No hit of N+1
       may appear in event N. N is flagged truncated, and N+1 is empty and
       truncated. The next two events are exact.
   * - drop count after a lost trailer
     - As above, but link 0 sends the header of N+1 after its FIFO has drained,
       so only the trailer of N is lost, and then event N+1 complete. N is
       flagged truncated. N+1 has no dropped flag.
   * - late-stored event after a skipped group
     - After one equal pairing, the neighbor skips the request group of event
       E. Event E+1 has 200 hits, and group E+1 is offered early, so that its
       end word is paired with event E before E+1 is stored. The result end
       word of E has the tag flag, E+1 is released as lost without results,
       and E+2 and E+3 are joined with equal tags. ``TAG_ERRORS_k`` counts the
       group and the lost event.
   * - header 128 ahead
     - After ``core_rst_n``, link 0 delivers the header of event E first. Link
       1 then delivers a header, hits and trailer with tag E+128, followed by
       the header of E. The words of E+128 are dropped, and event E is exact.
       As the first group after ``core_rst_n``, a request group with end tag
       E+128 is joined with stored event E and is older. The event is kept,
       and the end word has the tag flag.
   * - trailer without header
     - Link 3 sends the hits and trailer of event N without its header. Link
       3's hits and trailer of N are dropped, its part of N is closed as
       truncated at its header of N+1, and no hit of N+1 enters event N.
   * - link reset after the headers
     - ``lnk_rst_n`` pulses for 2 ns, swept from just before to just after the
       cycle in which every link's header of N is written, and the links then
       send the hits and trailers of N. Whenever a hit of N is missing from
       the merged stream, the end marker of N carries the truncated flag.
   * - link reset inside an event
     - ``lnk_rst_n`` pulses while links 0 to 2 are inside event N and link 3
       has not yet sent its header. Links 0 to 2 close N as truncated, and the
       marker of N waits for link 3. After release, words of N are dropped,
       and a header of N+1 closes N on any link still waiting.
