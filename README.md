# Bonaire-HSM

Bonaire-HSM is the hit sorter and merge-join of the data organizer of a
silicon track trigger. Four layer partitions (`hsm_layer`) each merge the hits
of eight front-end links into one stream ordered by superstrip. The top
(`bonaire_hsm`) stores each layer's events in double-buffered hit stores and
joins them with the road requests of the pattern-match neighbor. It is built
in ASAP7 at a 1.12224 GHz core clock, with 16 memory macros.

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/specification.rst`), the ports, words and registers
(`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Status

The design is not signed off. This section lists what is closed and what is
open, with the run and commit behind each figure.

## Test command

    bash .ci/run        # runs: make ci

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The protocol
models need the Debian package `rumur` (`make model`, outside CI).
