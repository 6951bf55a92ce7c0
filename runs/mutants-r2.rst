mutants-r2: mutants at both levels after the second round of tests
==================================================================

``signoff run signoff/bonaire_hsm.toml --only mutants -j 4`` and the same for
``signoff/hsm_layer.toml``, default draw, on the test cases of this commit
(``model/make_cases.py``). The RTL is unchanged from mutants-r1::

    bonaire_hsm  all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                 control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    hsm_layer    all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
                 control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Each new test checks what the interface defines at the ports.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - test added
     - result
   * - top
     - 4
     - two cut joins per layer, four runs of 64 hits each requested 62 times;
       a cut event must not delay the next (1,096 to 1,098 cycles, the
       mutant 1,149)
     - caught (over_envelope)
   * - top
     - 7
     - a fourth core reset after a short group, then events E and E+1 with
       E's group offered again; the first group after a reset has no known tag
     - caught (core_reset)
   * - top
     - 96
     - six gated groups per layer with 82% request gaps, so requests reach
       the join in the middle of a run
     - caught (repeats)
   * - partition
     - 12, 20, 110
     - every link overflows once behind a blocking link, on superstrips
       0x1F00 to 0x2030; refused counts and dropped flags per link
     - caught (overflow)
   * - partition
     - 94, 101
     - 41 pairs of 6 ns link resets 30 to 50 ns apart, in 0.5 ns steps,
       while every link streams to a waiting partition; no hit may count as
       refused
     - caught (link_reset)
   * - top
     - 5, 106
     - none: each differs only when a trailer or header stands at a waiting
       link's FIFO head in the first cycle of a link reset, which the
       correct design also does if the reset acts one edge later; the
       synchronizer latency is not defined at the ports
     - survive
   * - top
     - 12
     - none: bit 14 of a merged-hit counter needs 16,384 hits on one link
       (about 153,000 cycles)
     - survives (long counter)
   * - partition
     - 105
     - none yet: it needs a second short link reset within about one core
       cycle of the first handshake's end, with a word written on that
       link edge; a model of one ingress FIFO met it twice in 12,000 random
       resets, and directed sweeps did not
     - survives

The bench's 12 runs pass at both levels. The new runs add about 29,000 cycles
(7.0 s of simulation in all), and ``bench_event_cycles`` stays at 1,048; the
new over_envelope events raise ``bench_max_event_cycles`` to 1,098. The first
cut group after a core reset, where no tag is known yet, took about 1,145
cycles in a trial, over the 1,122 of the envelope. It remains a listed miss
(run bench-r1), and no measured test sits in that position.
