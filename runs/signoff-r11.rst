signoff-r11: the top signed off on route-r5b, with the partition again (signoff-r10)
===================================================================================

signoff-r10: the partition, again from this checkout
----------------------------------------------------

signoff-r9's ``levels`` check had found no run of the partition's own on its
GDS, because the partition's run folder had been refilled from a scratch
checkout (record ``signoff-r9.rst``). ``signoff run signoff/hsm_layer.toml
--out build/signoff_runs/full_hsm_layer -j 4`` ran again from this checkout
on the same database (signoff-r8's), in 25 minutes beside a closing pass::

    SIGNOFF PASS hsm_layer: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

Every figure equals signoff-r8's (setup +8.1 ps, hold +4.8 ps,
3,022.5 um2, 2.9865 mW).

signoff-r11: the top
--------------------

``signoff run signoff/bonaire_hsm.toml --out build/signoff_runs/full_bonaire_hsm
-j 11 --record`` on route-r5b (route-r5 with closes 10 and 11, its final
stage and stream; record ``route-r5.rst``), with the pending rows of the
slack and electrical checks removed, in 40 minutes beside the own checks::

    SIGNOFF PASS bonaire_hsm: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    figures: bench_event_cycles=1048 synth_cells=28360 die_area_um2=54602
    core_area_um2=53478 cell_area_um2=5096.8 wire_length_um=2.7162e+05
    power_mw=135.81 period_ns=0.89107 setup_slack_ns=0.01154
    hold_slack_ns=0.004341 timed_endpoints=24703 exceptions=7
    excepted_endpoints=24 max_delays_ns=0.891

Slack by mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +11.5 (``stored_tag[4]`` to ``tag_errors[61]``)
     - +26.3
   * - func
     - TT
     - +100.5
     - +16.9
   * - func
     - FF
     - +141.0
     - +4.3 (result FIFO 2 write data)
   * - shift
     - SS
     - +849.5
     - +26.3
   * - shift
     - TT
     - +862.3
     - +16.9
   * - shift
     - FF
     - +869.7
     - +4.3

Other figures from the report: clock slew 48.4 ps (limit 60), skew of the
top's own registers 65.7 ps, port skew 32.3 ps, static drop 1.10% on the
worse rail, 0 routing and 0 judged DRC violations (114 of 570 windows),
94,165 cells over both levels. The power figure, 135.8 mW, is 11.9 mW above
signoff-r9's 123.9 mW on a database that differs from it by 27 resized or
swapped cells; 122.5 mW of it is the macros', whose power comes from their
Liberty and the workload's activity. The difference has not been traced.

This is the first database of the top that sign-off passes. It was built
stage by stage: closes 1 to 9 by the flow, closes 10 and 11 by hand with the
flow's recipe, so it is not the product of one ``make signoff`` from a
clean checkout. The own checks on it (route-r5b) fail flat timing in shift
mode at SS by 7.5 ps and the skew schedule at one pin by 4.4 ps (record
``route-r5.rst``).

signoff-r12: the top on route-r5c
---------------------------------

route-r5c is route-r5b with two hold buffers at ``scan_in[18]`` swapped back
from SLVT to RVT (record ``route-r5.rst``). ``signoff run
signoff/bonaire_hsm.toml --out build/signoff_runs/full_bonaire_hsm -j 9
--record`` on it, beside the own checks and a CI run, in 48 minutes::

    SIGNOFF PASS bonaire_hsm: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    figures: bench_event_cycles=1048 synth_cells=28360 die_area_um2=54602
    core_area_um2=53478 cell_area_um2=5096.8 wire_length_um=2.7162e+05
    power_mw=135.81 period_ns=0.89107 setup_slack_ns=0.01154
    hold_slack_ns=0.004341 timed_endpoints=24703 exceptions=7
    excepted_endpoints=24 max_delays_ns=0.891

Every figure that it prints equals signoff-r11's: the two swapped paths are
nowhere near the worst in the top's view (mission setup at SS +158.6 ps
before the swap). The own checks on route-r5c pass 12 of 13; the skew
schedule misses at result FIFO 2 (19.4 ps against 15).
