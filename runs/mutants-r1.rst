mutants-r1: mutants of the top-level RTL
========================================

``signoff run signoff/bonaire_hsm.toml --only mutants -j 4``, default draw.

The first run, on commit de84908, caught 19 of the 30 mutants drawn over all
modules (85% needed) and 17 of the 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 624 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)

Each survivor got a test of what the interface defines at the ports. The
second run, on the testbench of commit 5fd5aac, caught 26 of 30 and
18 of 20 in 416 s.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - test added
     - result
   * - 6
     - held write data bit 18 stuck at 0
     - AXI4-Lite writes with data before address, ``LINK_MASK`` = 0x5A3CF069
     - caught
   * - 15
     - cfg clock gate enable inverted
     - phase and duty of ``cfg_clk_out`` after every core reset
     - caught
   * - 16, 24
     - overflow threshold off by one
     - a blocked link takes exactly ``INGRESS_DEPTH`` + 1 words
     - caught
   * - 19
     - hit-store loss condition stuck at 0
     - an event lost whole while the join stalls on ``run_ready``
     - caught
   * - 23
     - first stored superstrip bit 11 stuck at 0 in the request queue
     - the workload's requests below the first hit use high superstrips
     - caught
   * - 27
     - core-reset handshake term of an ingress FIFO stuck at 0
     - stale words held across core resets
     - caught
   * - 103
     - tag distance 128 taken as newer
     - a request group 128 tags behind the stored event
     - caught
   * - 4
     - bit 8 of the join's read backlog sum stuck at 0
     - exact cut positions above 256 reads
     - survives: it changed neither results nor occupancy in a trial
   * - 5
     - refused count of a trailer emptied by a link reset
     - none yet
     - survives
   * - 7
     - predicted group tag known flag inverted in the request queue
     - workload events after a core reset
     - survives
   * - 12
     - bit 14 of a merged-hit counter
     - none: it needs 16,384 hits on one link
     - survives (long counter)
   * - 96, 106
     - join next-request pending path; first header during a link reset
     - dense request mixes; overlapping core and link resets
     - survive

The survivors stand as listed weaknesses of the testbench.
