place-r1: first placement of both levels
========================================

Commit 9a09791, ``INGRESS_DEPTH`` 16, 8 threads. Both levels were taken from
synthesis through detailed placement with scan flops and the cfg clock gate
in. Timing is at SS with ideal clocks, 5% on-chip variation, 10% on the macros
and 27 ps setup uncertainty; the partition's timing views for the top were
written from its placed, pre-tree database, so the top's figures are
estimates of the same kind.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - design
     - cells
     - of plan
     - flops
   * - ``hsm_layer``, depth 4
     - 12,339
     - 56%
     -
   * - ``hsm_layer``, depth 8
     - 17,840
     - 81%
     -
   * - ``hsm_layer``, depth 16
     - 27,788
     - 126%
     - 5,745
   * - ``bonaire_hsm``, own cells
     - 27,163
     - 209%
     - 5,148

Depth 8 is the nearest to the planned 22,000, and ``INGRESS_DEPTH`` was set
to 8 after this run (commit 4dd921a). The top's own count grew from 20,452 to
27,163 during the session as the join engine gained its tag prediction and
the request queue its early removal of requests. Without buffers and ties it
is 25,872, against the locked ceiling of 26,000 for synthesis settings and the
planned 13,000. The join engines (about 4,000 cells each) and their 8-entry
receive queues make up most of it.

Placement
---------

The first picture showed the ingress registers of links 2 and 5 placed in the
north corners of the partition, away from their pins. Each link's ingress
registers are now fenced into the lower 60% of its own eighth of the
partition, above its pins, as the floorplan plans. That cost about 6.5 ps of
WNS. Sizing, Vt swap and pin swap after ``repair_design`` took WNS after
global placement from -182 to -258 ps to the figures below.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - ``hsm_layer``
     - 106.92 x 71.28
     - -6.9
     - -13.8
     - link 5's refused count from its FIFO head into a 16-bit counter
   * - ``bonaire_hsm``
     - 462.24 x 159.57
     - -2.5
     - -23.7
     - hit-store read to the join engine's run start (join half B)

Worst paths at ``hsm_layer``::

    head_count[41] -> u_layer_status.counter[16][14]    -6.9 ps
    marker[0] -> u_layer_status.counter[25][15]          -0.6 ps
    head_word[19] -> head_word[31]                       +0.3 ps  (compare-and-pop loop)

Worst paths at ``bonaire_hsm``::

    u_hit_store3.u_buffer0.u_macro -> u_join_engine3.run_start[8]   -2.5 ps
    (join engine 3) -> u_hit_store3.record_count[1][3]              -2.4 ps
    (join engine 0) -> hits_lost[11]                                -1.8 ps

Pre-tree hold at the top was -21.4 ps, at ``req_data`` into the request-FIFO
macro inputs, which is left to the clock tree and hold repair. SLVT was 7 to
8% of instances after placement. Early sign-off passed at both levels
(SIGNOFF PARTIAL with no failed check).

Not checked in this run: clock tree, routing, hold at FF, and the top's power
via cut pitches against the rule deck.
