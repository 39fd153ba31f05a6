Release 1.0 from a fresh clone
==============================

Cause
-----

Release 1.0 is signed off by one ``make signoff`` from a fresh clone of main, with an empty build folder
and an empty home folder, at commit ``bee51ca``. The commits after it up to the release change only the
placed check's handling of max-delay endpoints, which ``make signoff`` does not run, and the records.

Run
---

::

    git clone <repository> release_clone && cd release_clone
    env -i PATH=$PATH HOME=$(mktemp -d) TMPDIR=/tmp make signoff

It built both levels from their sources to GDS and views, ran the sign-off of each, and ran the
project's own checks, in 25 minutes 50 seconds, and exited 0:

::

    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    tile landings: PASS
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    PASS flat timing: setup and hold met flat at every corner and mode

The record check of each level passed against ``runs/signoff.csv``. Both final DEFs are byte for byte
those of runs ``signoff_tile`` and ``signoff_top``, which were built in the working checkout at other
thread counts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup, SS
     - +20.9 ps
     - +45.4 ps
   * - hold, FF
     - +8.7 ps
     - +9.1 ps
   * - power on the workload
     - 9.33 mW
     - 175.5 mW
   * - die area
     - 2,547.4 um\ :sup:`2`
     - 86,608 um\ :sup:`2`
   * - synthesized cells
     - 10,148
     - 34,355
   * - bench
     - 
     - 16 symbols a cycle, latency 8, loop 17

Not run by ``make signoff``: the hand-off targets, the placed checks and ``signoff --release``, which
ran on the same layouts in the working checkout (runs ``handoff_read`` and ``release_1_0``).
