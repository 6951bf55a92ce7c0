signoff-r13: the top signed off on route-r6
===========================================

``signoff run signoff/bonaire_hsm.toml --out build/signoff_runs/full_bonaire_hsm
-j 11 --record`` on route-r6 (closing passes by the flow at commit c98d0bb,
record ``route-r6.rst``), with the partition's run folder from signoff-r10,
in 32 minutes beside the own checks (2 at a time)::

    SIGNOFF PASS bonaire_hsm: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    figures: bench_event_cycles=1048 synth_cells=28360 die_area_um2=54602
    core_area_um2=53478 cell_area_um2=5091.8 wire_length_um=2.7159e+05
    power_mw=135.81 period_ns=0.89107 setup_slack_ns=0.011695
    hold_slack_ns=0.004341 timed_endpoints=24703 exceptions=7
    excepted_endpoints=24 max_delays_ns=0.891

Slack by mode and corner (ps; ``slack`` check):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +11.7 (``stored_tag[4]`` to ``tag_errors[61]``)
     - +26.3
   * - func
     - TT
     - +100.1
     - +16.9
   * - func
     - FF
     - +140.9
     - +4.3 (``u_result_queue2.input_data[29]`` to the FIFO's write data)
   * - shift
     - SS
     - +849.6
     - +26.3
   * - shift
     - TT
     - +862.3
     - +16.9
   * - shift
     - FF
     - +869.7
     - +4.3

Other figures: clock slew 48.4 ps at TT (limit 60); port skew of
``core_clk`` 32.2 ps at SS (limit 44.6); max slew 0.276 ns at SS (limit
0.32); static drop 1.10% on VDD and 1.06% on VSS (limit 2%, an estimate:
the macros' views are typical only); power 135.8 mW at TT on the workload.
The ``drc`` check took 30 of the 32 minutes.

Sign-off reads the same figures as on route-r5c (signoff-r12) to within
0.2 ps: the per-corner margins changed only the scan paths at the chain
heads, which are not the worst paths of any mode. It does not see the flat
reference of the scan ports, which the own flat timing check uses; that
check failed on this database (record ``route-r6.rst``).
