bench-r1: the workload against the join's throughput
====================================================

The testbench's workload run offers envelope-maximum events at the trigger
rate on every layer and fails when any join occupies its layer for more than
1,122 cycles. Commits 695dea9 and de84908.

The first workload held envelope events (256 hits in 64 runs of 4, each run
requested twice) and the event of the second review (256 hits on superstrip
5, two requests on it and 126 above). Both took 1,047 to 1,048 cycles. Adding
the event with 126 requests below the first stored hit and two requests on a
256-hit run (512 reads) gave::

    ERROR 21524.440 ns: join occupancy 1165 cycles exceeds 1122
    FIGURE event_cycles 1165

The reads took 1,024 cycles, and the 126 leading requests, which need no
read, were taken one a cycle before the first read could start, because only
about 43 requests are queued when a join starts. Removing them at the read
side of the request queue, which runs ahead of the join by the queue's
contents, against the stored event's first and last superstrip, fixed it.

.. list-table::
   :header-rows: 1

   * - event
     - before
     - after
   * - envelope, 64 runs of 4 requested twice
     - 1,048
     - 1,048
   * - 126 requests above the run
     - 1,048
     - 1,048
   * - 126 requests below the run
     - 1,165
     - 1,048

The first request group after a core reset has no predicted tag, so nothing
is removed early, and this event would again take about 1,165 cycles there.
That case is not in the workload.
