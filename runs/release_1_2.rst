Release 1.2 sign-off runs
=========================

Cause
-----

Release 1.2 keeps the design, the bench and the layouts of release 1.1. It adds the clock gating check,
the proof of the valid-chain survivor, the hand-off read at TT and two statements to the
specifications. ``make signoff`` from a fresh clone (run ``make_signoff_1_2``) made the whole runs of
both levels. In the same build, each level was then signed off with ``--release`` in a folder of its own:

::

    signoff run signoff/mimo_tile.toml --release --out build/signoff/release_mimo_tile
    signoff run signoff/satinwood_mimo.toml --release --out build/signoff/release_satinwood_mimo

Results
-------

All four runs pass at the first try:

::

    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Mutants, general draw
     - Mutants, control draw
     - Record check
     - Time
   * - ``mimo_tile``
     - release
     - 29 of 30
     - 11 of 11
     - 14 figures within 2%
     - 3.9 minutes
   * - ``satinwood_mimo``
     - release
     - 28 of 30
     - 17 of 20
     - 18 figures within 2%
     - 14.1 minutes

The whole runs inside ``make signoff`` gave the same verdicts and figures. The sign-off's survivors are
those of release 1.1: the tile's 4 and the top's 2, 10, 108, 109 and 110. Its bench may not reach
inside the design, so it can't see what settles them. ``make signoff`` fails the clock-gate survivors 4,
10, 108 and 110 with the clock gating check, and proves 109 unable to change an output under the
specified core reset. Mutant 2 is proved equivalent by ``make mutant-proofs``.

No figure of ``runs/signoff.csv`` moved, so the file was not renewed:

::

    mimo_tile       setup_slack_ns=0.020895 hold_slack_ns=0.008742 power_mw=9.3339 die_area_um2=2547.4
    satinwood_mimo  setup_slack_ns=0.045396 hold_slack_ns=0.009074 power_mw=175.54 die_area_um2=86608

Nothing was fixed between the whole runs and the release runs, and no check was skipped or waived.
