Release runs
============

Cause
-----

A release runs every check of the sign-off command with its release bars: nothing may be open, and an
extra bench does not count for the mutant check. Each level ran once with ``--release``, in a folder of
its own, on the final layouts of runs ``signoff_tile`` and ``signoff_top``:

::

    signoff run signoff/mimo_tile.toml --release --out build/signoff/release_mimo_tile -j 4
    signoff run signoff/satinwood_mimo.toml --release --out build/signoff/release_satinwood_mimo -j 8

Results
-------

Both pass at the first try:

::

    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, general draw
     - Mutants, control draw
     - Record check
     - Time
   * - ``mimo_tile``
     - 29 of 30
     - 11 of 11
     - passed
     - 7 minutes
   * - ``satinwood_mimo``
     - 27 of 30
     - 17 of 20
     - passed, 18 figures within 2% of ``runs/signoff.csv``
     - 22 minutes

The tile's bars hold at a release because its own bench is now its main bench (run
``tile_release_mutants``). An attempt to run the mutant check alone with ``--release --only mutants``
was refused by the command, since a release runs every check. Nothing was fixed between the whole runs
and the release runs, and no check was skipped or waived.
