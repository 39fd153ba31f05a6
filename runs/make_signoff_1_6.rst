Release 1.6 from a fresh clone
==============================

``make signoff`` was run from a fresh clone of main, with an empty build folder and an empty HOME, to
show that the committed sources rebuild release 1.6 as the working build made it.

Run
---

::

    git clone <repository> clone && cd clone
    make
    make signoff

``make`` first stopped in ECO 2's boxed synthesis, whose rule waited for nothing that made the start's
operator choices; commit ``02926e4`` fixed the rule, and ``make`` went on from there and exited 0. The
clone's products then equalled the working build's byte for byte: release 1.5's tile and top (which
also equal those of tag ``v1.5``, run ``frozen_rebuild_1_6``) and ECO 2's DEF, netlist, LEF, assignment,
connections and ``files.synth``. The GDS files equal them but for the dates in their headers.

``make signoff`` at commit ``121e08a`` ran for 40 min 44 s:

::

    SIGNOFF PASS mimo_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    GATING PASS
    SPARES PASS mimo_tile                          (and the five spoiled layouts, each on its own reason)
    tile landings: PASS
    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    GATING PASS
    PASS flat timing: setup and hold met flat at every corner and mode
    edge budgets: PASS
    SPARES PASS satinwood_mimo
    UPDATE LOOP accumulator inputs: setup 32.0 ps at u_tap_accumulators.accumulators[72]$_DFFE_PP_/D
    ECO CONFIG PASS 5 flip-flops on spares, all under [frozen] except
    SIGNOFF FAIL satinwood_mimo_eco2 (not signed off): 29 passed; failed: record

The ECO'd top's record check failed because that commit did not yet hold the ECO'd top's row of
``runs/signoff.csv``, which the working build's ``--record`` run wrote and commit ``b168376`` added:

::

    error run: runs/signoff.csv has no row for satinwood_mimo_eco2: run once with --record, and commit it

The clone was brought to commit ``8b1fe62``, which adds that row with records and documents only, and
the rest of ``make signoff`` was run from where it stopped, ``make signoff-eco2`` and the last checks:

::

    SIGNOFF PASS satinwood_mimo_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    GATING PASS
    PASS flat timing: setup and hold met flat at every corner and mode
    edge budgets: PASS
    column5_gate_open: expected fail, seen fail     (and the other five runs of the ECO'd top's draw as expected)
    SPARES PASS satinwood_mimo                      (and the four spoiled layouts, each on its own reason)
    PASS build/checks/xcheck_eco2/top_rtl.log
    UPDATE LOOP accumulator inputs: setup 31.8 ps at u_tap_accumulators.accumulators[72]$_DFFE_PP_/D
    DEF DIFF PASS
    GDS LAYERS PASS, base layers identical outside the wiring cells
    PASS build/checks/xcheck/top_rtl.log
    VALID RESET proofs PASS
    VALID RESET controls PASS

This part exited 0 in 29 min 48 s. With the first part, every sign-off and every own check of ``make
signoff`` passed in the clone, in 70 min 32 s in all. The figures equal the working build's (run
``release_1_6``), and the record check of the tile and release 1.5's top compared them with the
committed rows.

The clone has no lock to compare with, so its ``lock`` check is not applicable; the working build's runs
compared it (run ``release_1_6``).
