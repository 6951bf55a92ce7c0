route-r3: the top rebuilt for the request port, the cfg_clk branch and the grid
===============================================================================

The top was rebuilt from its power grid on the unchanged partition views of
signoff-r3 (commits fcf9df0 to bbfa392, flow at 8 threads), for the four
misses of signoff-r4 and for the flat checks of route-r2.

Request port hold
-----------------

In signoff-r4 the request FIFOs' write data missed hold by up to 36.4 ps at
FF while its setup at SS had 14 to 71 ps left. Per bit, the flat run on that
database gave FF hold -34.5 to -42.9 ps against SS setup +34 to +71 ps. Two
things set that window:

- the write clock stood 4.5 ps after the register mean at SS but 16.6 ps
  after it at FF (nominal, midway between early and late), so the write
  data needed more hold at FF than the SS plan suggested;
- the flow's hold buffer, the RVT BUFx2, keeps only 1/2.67 of its late SS
  delay as early FF delay (the kit's tables, worst edge, 25 ps slew at SS
  and 10 ps at FF, 1.5 fF, with the 5% derates).

Neither a later nor an earlier write clock helps: each ps at SS moves the
FF hold need by about half a ps, which costs about as much SS delay again.
Two changes were made:

- the schedule can put delay cells ahead of an offset buffer
  (``cts(offset_shaping)``). The request FIFOs' chain ends in an RVT
  HB4xp67, 114 ps at SS and 42 ps at FF (2.7 times), against about
  1.7 times for the tree's LVT buffers, so the chosen tap is earlier and the
  write clock keeps its SS arrival but comes earlier at FF;
- the top's hold repair uses only the SLVT BUFx4 (``cts(hold_buffers)``),
  which keeps 1/2.15 of its late SS delay at FF.

At the tree the request FIFOs landed 0.5 to 13.1 ps before their plan of
+20 ps at SS (register mean 337.3 ps), each through the HB4xp67. The flow's
two-corner routed repair then ended at -7.2 ps of hold on the write data,
against -24.7 ps in route-r2 (the flow's own timing; sign-off in
signoff-r5).

cfg_clk branch
--------------

In signoff-r4 the ``cfg_clk`` registers stood 102 ps after the ``core_clk``
register mean at SS, with the gate 21 ps before it: the branch from the gate
to its registers is 123 ps at SS in single-corner timing. The gate's plan of
-40 ps had been set from two-corner sessions, which read the generated
clock's latency short. The gate is now planned at -125 ps; it landed at
-16 ps from that plan at the tree. This also removes the cause of the shift
hold miss at ``scan_in[19]`` (-125 ps) and of the flat setup miss from
``stat_sel`` into ``u_layer3``, which was launched 124 ps late.

Static drop
-----------

The VSS drop of 2.57% in signoff-r4 was at a hold buffer in the first row
above partition 0. The M5 straps stopped at 65.317 um, one rail short of that
row's VSS rail at 64.800 um, which lies on the edge of the partitions'
1.08 um grid halo, so the rail was fed only along M2. With a grid halo of
0.9 um for the partitions and hit stores (placement halo unchanged) every
M5 VSS strap now reaches 64.777 um (checked on a trial grid of the route-r2
floorplan before the run).

Routed repair
-------------

- ``repair_design`` runs again in the routed func pass (``eco(slew_margin)``
  10%): it found 5 slew misses, resized 1 cell and added 1 buffer.
- The shift pass runs one corner a session (SS, then FF), since with two
  corners the register mean that the scan ports count from mixes their
  latencies.
- In the shift pass the heads of the ``core_clk`` chains (ports 3, 7, 11, 15
  and 16 to 19) hold 150 ps more than the top's constraints ask, through a
  virtual clock at the register mean less the margin. Flat, the partitions'
  link registers pull the whole chip's register mean, from which the flat
  check counts the scan ports, about 135 ps before the top's at FF. The SS
  pass fixed 5 endpoints from -125.2 ps with 10 buffers, the FF pass
  fixed -66.6 ps with 50.

The shift pass's corner loop first failed on an unescaped variable in the
eval'd recipe (commit bbfa392 fixes it); after the func pass the two shift
passes were run by the fixed recipe's commands, and make went on from the
final stage. The clock tree stage's stamp had changed only with the reason
column of the skew schedule, which the flow does not read, so its stamp was
refreshed rather than the stage run again.

.. list-table::
   :header-rows: 1

   * - stage (flow's two-corner timing)
     - setup WNS at SS
     - hold buffers
   * - clock tree
     - -13.1 ps
     - 2,039 (4.47%)
   * - global route
     - -51.5 ps
     - 2,399 (5.69%)
   * - routed, before repair
     - -13.4 ps
     -
   * - after the func pass
     - -7.1 ps (3 endpoints, ``req_valid`` into the request queues' write
       pointers)
     - +23
   * - final
     - -13.7 ps
     - 34,651 cells; LVT 31.5%, RVT 51.8%, SLVT 16.6%

Global route: 318,978 um, no overflow. Detailed route and the three ECO
reroutes ended with 0 router violations and 0 antenna violations.

Sign-off and own checks
-----------------------

The whole sign-off run on this database is recorded in signoff-r5: static
drop now passes (VDD 1.11%, VSS 1.04%), the ``cfg_clk`` registers stand at
the register mean, setup is met everywhere (+2.6 ps at func SS), and the
request-port hold misses shrank to -20.5 ps at FF. New misses: output hold
at ``cfg_clk_out`` in shift (-41.9 ps at FF) and clock slew at one leaf
(83.8 ps at TT). The project's own checks on the sign-off's netlists and
parasitics (``make own-checks``)::

    flat_timing func SS   setup +8.2 ps, hold -22.3 ps (req_data into the
                          request FIFOs)
    flat_timing func FF   hold -25.0 ps (as above)
    flat_timing shift SS  met; shift FF met
    clock_skew SS         core_clk skew 86.1 ps (limit 100), pins off plan up
                          to 45.7 ps (u_result_queue1), insertion 420.4 /
                          144.1 / 357.8 ps
    clock_skew FF         core_clk skew 74.2 ps, off plan up to 33.2 ps
    cell_mix              hold buffers 5.87% (2,487), SLVT 16.64%: PASS
    scan_shift            20 chains, 18,732 flops: SCAN PASS
    scan_poison           both levels: SCAN PASS
    reset_xcheck          PASS

Flat timing in shift mode changed its rule in this run, on a proof. The
scan shift check now also runs with ``--poison``: every scan flop reads X
at D, and every non-scan flop and every macro read port drives X. The chains
of both levels still shift, so with ``scan_en`` high no scan flop samples D
and no synchronizer or macro reaches a chain; with X at SI instead, every
chain fails (the check's bad input). Flat shift timing therefore leaves
paths into scan flops' D pins, into non-scan flops and into macros untimed.
In route-r2 its misses (-175.7 ps at SS) were all of that kind: link-clock
launches into the partitions' synchronizers and scan flops' D pins, which a
partition alone times only because the test clock reaches both its clock
pins at once. The flat register mean also leaves the macros out now, as
sign-off's does: in sta, without a database, the mean had counted them, and
a hit store had served as the scan ports' reference pin.

Each own check was also run once on its bad input on this database
(``make own-checks-selftest``): a halved period (flat setup -530.6 ps), a
moved offset (66.4 ps off plan), a cut chain, X at every scan flop's SI, no
core reset, and an SLVT share over its limit; all six were refused.
