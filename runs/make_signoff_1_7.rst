Fresh clone: make and make signoff, release 1.7
===============================================

A fresh clone of commit ``040c17f`` in a build folder of its own ran ``make`` and then ``make signoff``.

``make`` built both levels from their sources to GDS and views in 9 min 57 s. Against the working build,
the synthesized netlists, the routed DEFs and netlists, the LEFs and the Liberty views of both levels are
the same byte for byte. The SPEF files differ in their date line only, and the GDS files in the
timestamps of their library and structure records only.

``make signoff`` then exited 0 in 51 min 1 s. Each of the four configurations gave SIGNOFF PASS in a whole
run, its record check included against the committed figures: ``mimo_tile_1200``, ``mimo_tile``,
``satinwood_mimo_1200`` and ``satinwood_mimo``. The clone holds no copy of the locked files beside it, so
its runs left the lock check out; the working build's runs passed it. Every own check passed: the tile's
floorplan, scan shift, clock gating on the RTL, the mutant netlist and the routed netlist, and spares with
their five spoiled layouts; the tile's supply landings; the top's floorplan, scan shift through 20
chains, scan links, clock gating, clock report, spares with their spoiled layouts and the update loop;
flat timing and edge budgets at both clocks; the unknown state after reset, the directed test with its
two faults, and the proofs of the valid-chain survivor with their bad inputs, each of which ended on a
counterexample.

From the log::

    SIGNOFF PASS mimo_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mimo_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS satinwood_mimo_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SCAN LINKS PASS: every chain leaves the north strip once, from its head; longest link 103.8 um
    PASS flat timing: setup and hold met flat at every corner and mode
    edge budgets: PASS

The commits after ``040c17f`` add records and documents only. ``.ci/run`` passed on a fresh clone of
``ff4c93b`` with an empty home folder in 593 s.
