pinwires-r1: routed wires against pins on the released databases
================================================================

``make -f scripts/checks.mk pin-wires`` and ``pin-wires-selftest``
(``scripts/pin_wires.py``, commit b9e4fdf) on the final databases of three
release builds, one thread each. The script walks each signal net's routed
wire and asks that it reach every pin of its own net and cover no pin of
another net on any cell that it serves; a pin swap whose nets were not
routed again leaves both faults. The question came from route-r8: until
f268b6a the routed repairs routed again only the nets of cells that changed
master or place, and release 1.1 (release-r3) swapped pins on 37 cells in
its routed repair and on 7 in a closing pass.

.. list-table::
   :header-rows: 1

   * - database
     - signal nets with two or more pins
     - unrouted
     - open pins
     - foreign pins
     - result
   * - release-r3 (release 1.1, fe6ac46), ``bonaire_hsm``
     - 38,821
     - 0
     - 0
     - 0
     - PIN WIRES PASS
   * - release-r3, ``hsm_layer``
     - 21,571
     - 0
     - 0
     - 0
     - PIN WIRES PASS
   * - release-r4 (c0eacf0), ``bonaire_hsm``
     - 38,381
     - 0
     - 0
     - 0
     - PIN WIRES PASS
   * - release-r4, ``hsm_layer``
     - 21,571
     - 0
     - 0
     - 0
     - PIN WIRES PASS
   * - release-r6 (release 1.2, 7f356bb), ``bonaire_hsm``
     - 38,381
     - 0
     - 0
     - 0
     - PIN WIRES PASS
   * - release-r6, ``hsm_layer``
     - 21,571
     - 0
     - 0
     - 0
     - PIN WIRES PASS

Each top database took about 36 seconds. The failing demonstration swaps
the two inputs of the first NAND2x1 whose inputs are on different nets, in
memory and without routing, and must be refused. On release-r3's partition
(``_17763_``, nets ``net2532`` and ``net2531``) and top (``_26360_``) it
reported 2 open and 2 foreign pins and PIN WIRES FAIL; ``pin-wires-selftest``
on release-r3's partition: ``PASS pin_wires_swapped_inputs: refused``.

So every pin of release 1.1's routed databases is reached by its own net's
wire and no wire lies on another net's pin: its pin swaps were routed
again, although its reroute step did not list them.
