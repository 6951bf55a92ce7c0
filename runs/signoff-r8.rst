signoff-r8: the partition rebuilt from an empty build folder and signed off again
=================================================================================

The machine's build folder was empty at the start of this round, so every
database was built again. The partition was rebuilt from synthesis to its
three timing views (``make final-hsm_layer views-hsm_layer``, flow at 8
threads, commit 53115ee with the uncommitted closing-pass work of 86a37bb,
none of which is an input of the partition's stages) in 100 minutes, beside
the top's synthesis and a CI run. The partition's inputs are those of
signoff-r6's database: the stage logs read the same figures at every stage
(17,922 cells at synthesis, 21,292 routed, ``final: wns 8.1 ps``).

``signoff run signoff/hsm_layer.toml --out build/signoff_runs/full_hsm_layer
-j 4`` on the rebuilt database, beside the top's flow at 8 threads, took 29
minutes::

    SIGNOFF PASS hsm_layer: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    figures: bench_event_cycles=1048 synth_cells=17922 die_area_um2=4914.6
    core_area_um2=4610.2 cell_area_um2=3022.5 wire_length_um=1.2842e+05
    power_mw=2.9865 period_ns=0.89107 setup_slack_ns=0.008145
    hold_slack_ns=0.004788 timed_endpoints=14056 exceptions=12
    excepted_endpoints=712 max_delays_ns=0.891

Every figure equals signoff-r6's to the last digit written, and ``record``
passed against ``runs/signoff.csv`` (16 of 16). The partition's flow is
therefore repeatable from an empty build folder at 8 threads, as release-r1
found at commit 870bde4.

The project's own checks on this database (``build/own_checks/signoff-r8``):
the scan shift through the partition's four chains passes (``SCAN PASS``,
1,157 shift cycles), and the cell mix passes: 2,346 hold buffers, 171.0 um2,
5.66% of the standard-cell area against 8%, and SLVT 10.15% of 21,292
instances against 32%, as in signoff-r3.
The checks that need the top (flat timing, skew, the top's scan shift) wait
for the top's database.
