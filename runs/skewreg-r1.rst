skewreg-r1: the useful-skew registers in the skew schedule
=========================================================

``make skew-registers`` and the own ``clock_skew`` check of commit d8032a2 on
release-r6's files (release 1.2, 7f356bb), read-only. The useful-skew pass of
release-r6's third closing pass put 22 buffers in front of 47 ``core_clk``
registers: 40 behind one buffer, 7 behind two. Its log gives each group's
slacks but no buffer delay, so the pass's insertions were replayed in memory
on its input database (``7_4_close2`` with its extraction at SS), in the log's
order. Every figure of the replay matched the log: setup -17.095 ps and hold
27.007 ps before the pass, and all 132 per-buffer figures within 0.0 ps.

The SS offset of each register is its buffers' delay in that view, the FF
offset the same buffers' delay on release-r6's final database. Both are
written as numbers in ``flow/skew_registers.tsv``, which the flow does not
read, with the path each register serves and the slack of its own outputs.

.. list-table::
   :header-rows: 1

   * - figure (flat, own ``clock_skew``)
     - SS
     - FF
   * - ``core_clk`` skew, unscheduled registers (limit 100 ps)
     - 66.8 ps
     - 59.6 ps
   * - skew with the 47 registers counted (the figure reported before)
     - 98.0 ps
     - 70.3 ps
   * - worst scheduled register off its offset (limit 15 ps)
     - 6.8 ps
     - 0.0 ps
   * - scheduled macro pins off plan (pending)
     - 25.5 ps
     - 7.5 ps

At SS every register lands 0.3 to 6.8 ps later than planned, since the pass's
view had no wire on its buffers. The FF check passes by construction on
release-r6, where its offsets were measured; it judges only a later database,
such as the ECO's (eco-r5: 6.8 ps at SS, 0.4 ps at FF). ``own-checks-selftest``
refused 15 of 15 bad inputs on release-r6's files, among them one register's
offset moved by 20 ps and one register given another buffer.
