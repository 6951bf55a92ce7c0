bench-r2: the repairs of the join, the unmask, the hit store and the counter clear's checks
==========================================================================================

Each repair has cases in one of the testbench's twelve runs, made by
``model/make_cases.py``. Each case was run on the RTL before its repair and
failed, and passes after it. The bench itself is unchanged.

Read limit and the cut after a repeat (``repeats``)
---------------------------------------------------

The run writes ``READ_LIMIT`` during joins on all four layers: to 10 and to 0
after 41 reads, to 10 and back to 540, a ``cfg_rst_n`` after 601 reads under
1023, and 250 raised to 1000 while four roads of one run are read. Two more
joins use a limit of 41 and of 150 right after a repeat, with ``run_ready``
high in 15% to 50% of the cycles, and once held low until the result queue
is full. On the join engine before the repair, 27 errors, among them::

    layer 0 group 16: 41 words seen, 42 expected ... end word seen 0x2000000000b5 expected 0x2000000010b5
    layer 0 group 18: 95 words seen, 42 expected ... end word seen 0x2000000000b7 expected 0x2000000010b7
    layer 0 group 19: 601 words seen, 602 expected ... end word seen 0x2000000000b8 expected 0x2000000010b8
    layer 0 group 22: 41 words seen, 42 expected
    AXI read 0x048: 0x00000003, expected 0x00000008

The budget prediction had discarded requests against the limit of the
moment without setting the cut flag. It now needs a read still pending among
the requests that the join holds, and a discard made on it is final: it sets
the cut flag and counts in ``CUTS_k`` also when the limit rises later, which
the Shared resources row states. Following a raised limit instead would let
the twice-the-envelope cut joins of ``over_envelope`` overrun 1,122 cycles.
The cut after a repeat now waits for the result credit of the held hit, which
is sent first.

Link unmasked inside an event (``cfg_reset``)
---------------------------------------------

Two rounds, one with ``LINK_MASK`` written 0 and one with ``cfg_rst_n``
pulsed for 12 core cycles: layer 0 with a link unmasked in an event of 30
link cycles on all eight links, layer 1 with the unmasked link's header 2 link
cycles after the unmask, layer 2 with a lagging link whose trailer and header
are still on the wire, layer 3 with every link masked. A third round on layer
1 has one link open the event while two unmasked links see the next header
early. On ``event_check`` before the repair, at both levels::

    %Error: hsm_layer.sv:191: Assertion failed in bonaire_hsm_tb.dut.u_layer1

and, with that assertion taken out of a scratch copy, ``layer 0 group 8: 145
words seen, 211 expected``, ``layer 0 group 9: 1 words seen, 45 expected``.
A link unmasked once the event has begun now shows its end as a masked link
does and drops its words up to a newer header.

Events skipped by a link reset (``link_reset``)
------------------------------------------------

Three rounds on each layer, so that m = 2, 3 and 4 come four times each: the
link reset is held on an idle layer while m events of 1 to 30 hits are sent
with their groups, released 100 link cycles after the last trailer, then
event E+m (10 to 50 hits) and E+m+1 follow. On ``hit_store`` before the
repair, 36 errors, among them::

    layer 1 group 6: 1 words seen, 1 expected (1 alternatives), end word seen 0x200000002019 expected 0x200000000119
    layer 0 group 263: 1 words seen, 37 expected (1 alternatives), end word seen 0x200000002089 expected 0x200000000089

An event without hits now takes a record beside the two buffers instead of a
buffer, and a burst of such events with the same flags shares one record.

Counter clear on the bench's own operations (``axi``)
------------------------------------------------------

The counter clear's checks use only the bench's AXI4-Lite, reset and
``run_ready`` operations. Four of the clear's rows are checked exactly (a read
on the clear's own edge on 7 counters, a clear in a core reset, a clear held
across a ``cfg_rst_n``, partial strobes) and a clear during a link reset
across event boundaries. Three are checked only loosely, because an operation
starts 0.17 to 0.62 ns after its time: a clear and a count on one edge, a read
one ``cfg_clk_out`` cycle before or after a clear, and back-to-back clears
(here 4 cycles apart). A clear offered in a ``cfg_rst_n`` and withdrawn, and
a clear on the first edge after a core reset, are not checked.

Result
------

On commit 9d1b905 all twelve runs pass at both levels (``signoff run
--only lock,design,bench``: 19 of 19 bench items at the top, 16 of 16 in the
partition), and ``bench_event_cycles`` stays 1,048.

mutants-r4
----------

On the final RTL (commit c3b3e3e, after the cases above and those added for
the survivors of the first draw), ``signoff run --only mutants``: top 29 of 30
(all) and 19 of 20 (control), survivors 5 and 108, which set
``~head_reset[j]`` in ``event_check`` to 1 and change only what the interface
specification leaves free for a word at a FIFO head in the first cycle of the
FIFO's reset (section Resets). The partition's sign-off in repair-r5: 30 of 30
and 19 of 20, survivor 106 (``write_gray == '0`` in ``link_ingress``), which
matters only if the read side's reset pointer lags by more than a link cycle,
more than 4 core cycles at the stated clock rates. Coverage 100% of lines and
branches. The first draw's survivors in the join (the prediction's backlog
term, and the request taken while a run is read) are caught by two cases of
``repeats``, and those in the unmask logic by a round of ``cfg_reset`` with
every link but one unmasked late.
