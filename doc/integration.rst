Integration notes
=================

Bonaire-HSM is delivered as a hardened block with its own power grid on M8
and M9, timing constraints for the ``func`` and ``shift`` modes, and a skew
schedule. These notes list what the chip around it must provide.

Clocks
------

``core_clk`` must come from the chip clock generator at 1.12224 GHz. The block
makes ``cfg_clk`` itself and forwards it on ``cfg_clk_out``. The AXI4-Lite
master must be clocked by ``cfg_clk_out`` and time its ports against that pin:
the block's AXI4-Lite budgets are 802 ps outside and 980 ps inside, both
counted from ``cfg_clk_out`` at the pin.

Each ``lnk_clk_K`` comes from the receiver quad of layer ``K``, which sits
south of partition ``K``. The link ports of a layer are timed against its own
link clock with 3.33 ns outside. In scan shift the chip drives one test clock
onto ``core_clk`` and every ``lnk_clk_K`` and holds every functional input
low, which the ``shift`` constraints assume.

Resets
------

All reset inputs are asynchronous and active low. Each is synchronized on
both edges inside the block, so a reset must be held for at least three edges
of its clock, and the link clock must run while ``lnk_rst_n_K`` is held for the
FIFO handshake to complete. A reset of one domain alone is allowed at any
time, and its effect at the ports is given in the interface specification,
section Resets.

Neighbors
---------

The pattern-match neighbor must send, per layer, one request group per event
in event order, each ending with an end word that carries the event tag. It
must hold a request while ``req_ready`` is low. Its readout sits across the
spine with 579 ps of the period, so ``req_ready`` comes from a register and
the request enters the queue with no logic in front.

The track fitter must take a result group as valid only when its end word has
the tag flag clear. The other flags describe the event and do not invalidate
its results.

Power
-----

The block's supply straps are on M8 and M9. Static IR drop is shared as 1%
inside each partition and 2% at the top, out of 3% for each rail.
