bench-r3: two faults of the hit store that every run had passed
================================================================

Two one-line faults in ``rtl/hit_store.sv`` passed all twelve runs, the
mutants and the coverage at commit 0657a02. Each now has a case in one of the
twelve runs, made by ``model/make_cases.py`` (commit 043e3b9). The RTL and the
bench are unchanged. Each fault was put into a scratch copy of the RTL, and
the bench was built with Verilator as sign-off builds it (``--x-initial
unique``, ``+verilator+seed+1``) and run on the twelve cases.

Requests under the first hit of the buffer that the join takes next (``normal``)
--------------------------------------------------------------------------------

The fault: line 265, ``if (release_buffer)`` inverted, so the record of the
buffer that the join reads next is hidden from the request queue in every
cycle but a release. Results, read counts and cuts do not change, since the
join discards such requests itself (Interface, section Throughput: removing a
request changes no result, read count or cut), so only the time at which the
port takes requests can show it.

The case, on every layer after the layer's other events are joined: an event
of 30 link cycles with hits on all eight links, which fills the buffer that
the join takes next, and its group, whose first request and 99 more lie under
the first stored hit. Those 100 words are offered from 20 core cycles after
the first hit can be stored; the requests on stored hits and the end word are
held until after the check. 170 core cycles after the first offer, and at
least 40 core cycles before the event's last hits reach the hit store, the
bench checks that the port has taken 100 words and that ``req_ready`` is
high. With the fault, on all four layers::

    layer 1: 42 words of the group accepted and req_ready 0, expected 100 and 1

42 words are the register file's 32, the capture register, the head register
and the join's eight credits, the same count as ``port_accepts`` gives for a
join that takes nothing.

An overflow flag across a core reset (``core_reset``)
-----------------------------------------------------

The fault: line 133, the reset of ``record_overflow`` removed. After a core
reset buffer 0 fills first, and no swap clears its flag before that, so a
flag set before the reset reaches the end word of the first event after it.

The case, after the run's last core reset: two more events, the second with
256 + 4 hits, so that the five events with hits since that reset take buffers
0, 1, 0, 1, 0 and the overflow event is in buffer 0; then a core reset of 10
cycles and an event of fewer than 256 hits. With the fault, on all four
layers, the end word of that event has bit 11, the overflow flag, set::

    layer 3 group 14: 65 words seen, 65 expected (1 alternatives), end word seen 0x200000000831 expected 0x200000000031

Result
------

Without a fault, all twelve runs pass at both levels (``signoff run --only
lock,design,bench``: 19 of 19 bench items at the top, 16 of 16 in the
partition), and ``bench_event_cycles`` stays 1,048. Each fault fails its run
with four errors, one a layer. The mutants draw is unchanged: top 29 of 30 and
19 of 20 with survivors 5 and 108, partition 30 of 30 and 19 of 20 with
survivor 106; coverage passes at both levels. The requests that both runs
had before are unchanged but for their random bits 31:30, which the added
groups shift.

release-r10: the cases on netlists
----------------------------------

``make signoff SIGNOFF_FLAGS=--release; make handoff`` in a clean clone of
commit 043e3b9 with an empty build folder under /var/cache, started at
08:25. On this machine the flow ran about 2.2 times slower than in
release-r9: the partition and its views were built in 58 minutes (26 in
release-r9) and the top's clock tree in 92 (42).

- ``hsm_layer``: **SIGNOFF PASS, 28 passed**, ``lock`` and ``record``
  judged, with release-r9's figures: setup +5.409 ps, hold +5.811 ps,
  3,030.3 um2 of cells, power 2.9937 mW, 17,974 cells at synthesis.
  ``gatesim`` passed 24 of 24: all twelve runs on the synthesised and on the
  final netlist, each from three random starts and from all ones.
- ``bonaire_hsm``: ``signoff run --only gatesim`` on the top's synthesised
  netlist of this build, beside the flow (out folder ``gatesim_synth``):
  all twelve runs passed from the four starts (12 of 13 items; the final
  netlist's item failed because the layout did not exist yet).
- The top's layout reached its seventh closing pass (``7_4_close6`` saved)
  after 291 minutes, where release-r9 had both layouts built after 185, and
  the run was stopped during that pass. The top's final netlist therefore has not run
  the two cases, and release-r10 signs off neither the top nor the release.
