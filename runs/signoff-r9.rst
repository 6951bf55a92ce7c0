signoff-r9: the top's whole sign-off on route-r5 after nine closing passes
==========================================================================

``signoff run signoff/bonaire_hsm.toml --out build/signoff_runs/full_bonaire_hsm
-j 8 --record`` ran on route-r5's database after closing pass 9 (flow commit
135c582; the final stage and the stream from ``7_4_close9``), beside trial
runs at 4 and 3 threads, in 49 minutes::

    SIGNOFF FAIL bonaire_hsm (not signed off): 26 passed; failed: electrical,
    levels; open: slack; not applicable: frozen, antenna, rebuilt, faults,
    record
    figures: bench_event_cycles=1048 synth_cells=28360 die_area_um2=54602
    core_area_um2=53478 cell_area_um2=5096.6 wire_length_um=2.7163e+05
    power_mw=123.87 period_ns=0.89107 setup_slack_ns=-0.003708
    hold_slack_ns=0.004341 timed_endpoints=24703 exceptions=7
    excepted_endpoints=24 max_delays_ns=0.891

What it judged, against signoff-r7 on route-r4:

- Hold: met in both modes at every corner. The shift path from
  ``scan_in[19]`` into ``u_axi_regs.configuration[5]/SI`` (-16.5 ps at SS in
  signoff-r7) is no longer among the worst paths; the worst hold is +4.3 ps at
  FF into result FIFO 2's write data in both modes, +26.3 ps at SS and
  +16.9 ps at TT.
- Electrical: every item passed. The slew on ``net9301`` (0.334 ns at SS in
  signoff-r7) is gone after the electrical closing pass; the check failed only
  on its pending row, under which nothing failed any more
  (``nothing fails under the pending row bonaire_hsm:electrical: remove the
  row``).
- Setup: every mode and corner met but mission mode at SS, -3.7 ps on two
  endpoints (3.96 ps in all), from ``scan_in[18]`` into
  ``run_data[2]$_DFFE_PP_/SI`` and from ``scan_in[16]`` into
  ``u_join_engine0.entry[4][12]$_DFFE_PP_/SI``. Each path runs through 9
  BUFx2 hold buffers that the shift passes had added at the heads of the
  top's core_clk chains, which the mission constraints also time (input
  budget 356 ps from the register mean). signoff-r7 had read +0.5 ps on
  the worst setup path before those passes.
- Levels: ``hsm_layer: no run of its own has judged this GDS``. The
  partition's run folder had been emptied and refilled during this run by a
  second partition sign-off that a dry run (``make -n``) of the new ``make
  signoff`` recipe started from a scratch checkout: make runs any recipe line
  that names ``$(MAKE)`` even under ``-n``, and that recipe line starts the
  sign-off runs. That run judged the same GDS through the scratch checkout's
  path and without the lock, so the partition was signed off again from this
  checkout (signoff-r10), and the recipe now calls make through a variable
  of its own, so that a dry run only prints it.
- Every other check passed, among them drc (114 of 570 windows, 46
  minutes, the longest check), lvs, ir, clocks, sdc, routing, equiv, rtl,
  gatesim, crossings, mutants and the bench.

The flow's closing pass at SS in mission mode (close 4) had come before the
shift passes, so nothing timed those paths in mission mode after their hold
buffers went in. The flow now ends its closing passes with a second mission
pass at SS (``close(passes)``), which route-r5 ran by hand as close 10
(record ``route-r5.rst``).

Sign-off's export of this database (``layout/final.v`` and each
``parasitics/CORNER.spef``) equals the flow's ``8_final.v`` and
``8_final.spef`` byte for byte but for the SPEF's date line
(``scripts/same_inputs.sh``), as the partition's does in signoff-r8; the
own checks of this database ran on the flow's files.
