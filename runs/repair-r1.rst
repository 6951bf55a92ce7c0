repair-r1 to repair-r6: both levels laid out with the repairs
============================================================

The sources carry release 1.3's counter clear in ``rtl/``, the repairs of
the join's read limit, the cut after a repeat, the link unmasked inside an
event and the events without hits in the hit store (run record bench-r2),
and a tie cell for each macro's constant pins. Both levels were laid out
again by the flow's own stages in a clean clone with an empty build folder
under /var/cache, the partition at 14 threads, the top at 11 to its clock
tree and at 15 after it, as ``make signoff`` runs them. Runs that stopped or
missed are listed first.

repair-r1: the partition's routed repair stopped
------------------------------------------------

Commit d4b2af4. After detailed routing the partition read -28.4 ps of setup
at SS, and the routed repair stopped at its first step::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1754/Y' and net 'net1754' at grid (18525, 53295): found route to 2 pins, expected 4

The unbuffer move rebuilds a net's tree from its global route, and the
guides of this placement buffer's net reached two of its four loads. The
top's routed repair had left that move out since its first routed run, for
the same reason, and the partition now does too (dda0539).

repair-r2: the partition missed setup through the unmask logic
--------------------------------------------------------------

Commit dda0539. The routed repair ran and the partition ended at -42.9 ps
of setup at SS and -0.6 ps of shift hold at FF (final report). All five
failing endpoints were counter 25 of ``layer_status``, from the new
``event_begun`` register::

    u_event_check.event_begun$_SDFFE_PP0P_ u_layer_status.counter[25][15]$_SDFF_PN0_ -42.9

``event_begun`` reached every link's late term, and through the eight leaves
the end marker, the mismatch count and the counter's adder, with two
buffers for its fanout. The late state is now a register set from the mask
that the link takes at the same edge, equal to the old combinational term in
every cycle (985bae1), so the end marker waits only on flops as before.

repair-r3: a shift hold miss in the partition
---------------------------------------------

Commit 985bae1. Setup +5.4 ps at SS, and shift hold at FF -0.198 ps on a
write pointer's synchronizer, which the one test clock of shift mode times::

    link[3].u_ingress.pointer_sync[3].u_write_sync.d$_SDFFE_PP0P_ link[3].u_ingress.pointer_sync[3].u_write_sync.meta$_DFF_P_ -0.2

The partition had no routed shift pass. It now runs one at SS and FF
(9f1ad96), which routed 2 nets again and left +5.8 ps.

repair-r4: the top's tag-error counters at placement
----------------------------------------------------

Commit 9f1ad96, on repair-r3's partition with its shift pass. The top's
placement read -123.9 ps at SS, on the four layers' ``TAG_ERRORS_k``
counters alone; the next path had +21.3 ps. The hit store's lost-event
signal, which the counter adds, now comes from the record queue's choice
(whether an event without hits joins the tail record) and from the join's
release. It is registered, so that a lost event is counted one cycle after
its end marker (c3b3e3e).
