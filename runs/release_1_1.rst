Release 1.1 sign-off runs
=========================

Cause
-----

Release 1.1 adds the views' check and agreement across the tiles' edges (run ``views_both_modes``), the
bench run ``config_resend`` and the case ``penalty_ties``, and the proofs and lockstep runs of the
mutant survivors (runs ``top_survivor_tests`` and ``tile_survivor_test``). The bench and the mutant check
move, so both levels were signed off again, each first in a whole run and then with ``--release`` in a
folder of its own:

::

    signoff run signoff/mimo_tile.toml
    signoff run signoff/mimo_tile.toml --release --out build/signoff/release_mimo_tile
    signoff run signoff/satinwood_mimo.toml
    signoff run signoff/satinwood_mimo.toml --release --out build/signoff/release_satinwood_mimo

The layouts are those of release 1.0. Both levels were rebuilt from their sources before the runs, and
their final DEFs and timing views came out byte for byte as before.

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
     - whole
     - 29 of 30
     - 11 of 11
     - 14 figures within 2%
     - 4.4 minutes
   * - ``mimo_tile``
     - release
     - 29 of 30
     - 11 of 11
     - 14 figures within 2%
     - 3.9 minutes
   * - ``satinwood_mimo``
     - whole
     - 28 of 30
     - 17 of 20
     - 18 figures within 2%
     - 15.3 minutes
   * - ``satinwood_mimo``
     - release
     - 28 of 30
     - 17 of 20
     - 18 figures within 2%
     - 15.8 minutes

At the top the bench has 12 runs, the most that the sign-off allows, and the new run ``config_resend``
catches mutant 12. The survivors are those that the records of the survivors explain: the tile's 4 and
the top's 2, 10, 108, 109 and 110. Mutant 92 of the control draw is set aside by the command's rule for
scan-mode changes, as at release 1.0.

No figure of ``runs/signoff.csv`` moved, so the file was not renewed. Setup, hold, IR drop, power and
area are those of release 1.0:

::

    mimo_tile       setup_slack_ns=0.020895 hold_slack_ns=0.008742 power_mw=9.3339 die_area_um2=2547.4
    satinwood_mimo  setup_slack_ns=0.045396 hold_slack_ns=0.009074 power_mw=175.54 die_area_um2=86608

Nothing was fixed between the whole runs and the release runs, and no check was skipped or waived.
