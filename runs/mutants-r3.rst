mutants-r3: the survivors of mutants-r2
=======================================

``signoff run signoff/bonaire_hsm.toml --only mutants -j 4`` and the same for
``signoff/hsm_layer.toml``, default draw, on the RTL of commit fc6a8e4 and the
test cases of this record (``model/make_cases.py``). The request queue has
changed since mutants-r2, but the draw still holds the four survivors of
mutants-r2 under the same numbers and with the same changes::

    bonaire_hsm  all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
                 control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    hsm_layer    all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
                 control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The top's run took 406 s and the partition's 148 s. Before them,
``signoff run CONFIG --only lock,design,bench -j 4`` passed at both levels,
with BENCH PASS from all twelve runs.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - test added
     - result
   * - top
     - 12
     - bit 14 of the sum of a merged-hit counter stuck at 0 (layer 3)
     - random1 ends with one event on every layer in which each link sends a
       hit in each of 16,500 link cycles, on a superstrip that rises by one a
       cycle. Every link's merged-hit counter ends above 16,384 and is read
       over AXI4-Lite. The hit store keeps 256 hits of the event and counts
       the rest as lost with the overflow flag.
     - caught (random1)
   * - partition
     - 105
     - the write-pointer term of the link side's condition for leaving a
       reset stuck at 1 (link 3)
     - link_reset: 121 trials on every layer with two 6 ns resets while all
       links stream hits to a waiting partition, the second reset 38.0 to
       50.0 ns after the first in 100 ps steps, and one link a trial sending
       the header of the expected event in the link cycles that the second
       reset drops or keeps
     - survives, because the interface leaves free how many words a reset
       drops after ``lnk_rst_n`` rises
   * - top
     - 5
     - a trailer at a waiting link's FIFO head in the first cycle of a link
       reset adds its refused count
     - None. The interface now states that the edge at which a link reset
       acts is not defined at the ports.
     - survives
   * - top
     - 106
     - a header at a waiting link's FIFO head in the first cycle of a link
       reset sets the expected tag after a core reset
     - None, as for mutant 5
     - survives

Mutant 105 was not left for want of timing. A copy of ``link_ingress`` that
prints whenever the mutated term decides showed it deciding 16 or 17 times on
every link of every layer in the link_reset run of mutants-r2, in the trials
whose second reset starts 40.0 to 48.0 ns after the first. There the second
pulse covers one link edge while the first handshake ends, and the core side,
still in that handshake, holds it only for the pulse's width. The mutated link
side then leaves the second reset on the edge that clears its write pointer,
where the correct logic waits until the read side shows the cleared pointer,
and keeps up to three more words. With the synchronizers of the RTL
the read side follows the cleared pointer in either case, so the only effect
at the ports is which link words after the reset are kept.

The new sweep makes that effect visible. The early header is dropped by the
correct RTL in 99 to 105 of the 121 trials of each layer and kept in the
others. With the term held at 1 in every ingress FIFO of a private copy, 96 to
101 headers of each layer are kept, and link_reset still passes, because the
interface allows both outcomes. How many words the FIFO's reset drops after
``lnk_rst_n_K`` rises depends on the latency of the synchronizers, which the
ports do not define. The design keeps the term, because with synchronizers
of unequal latency it holds the link side in reset until the read side has
followed the cleared write pointer.

Mutants 5 and 106 act only on a trailer or header that stands at a waiting
link's FIFO head in the first core cycle of a link reset, and take it as the
correct logic does when the reset acts one edge later. The reset reaches the
core side through a two-flop synchronizer and the word through the FIFO's
pointer synchronizers, so the ports cannot fix that edge. The interface
specification now says so in its section Resets, for these two cases and for
the words dropped after the release.

.. list-table::
   :header-rows: 1

   * - figure
     - mutants-r2
     - mutants-r3
   * - mutants caught at the top, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - mutants caught in the partition, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - RTL simulation of the twelve runs (top bench)
     - 7.0 s
     - 11.9 s
   * - random1, simulated
     - 16 us
     - 153 us, 3.7 s
   * - link_reset, simulated
     - 33 us
     - 64 us, 2.0 s

The twelve runs took 11.9 s of simulation together at the top and 12.3 s in
the partition, within the 40 s that ``design.json`` allows, and the bench
check took 26 s and 27 s with its build on 4 processes. Coverage and the
gate-level runs were not run for this record. At the netlist speed of the
top's last whole sign-off run (about 4.5 us of simulated time a second),
random1 would take about 34 s on each gate-level start, an estimate only.
random1's link file is now 5.1 MB, because the case format holds one line a
link cycle.
