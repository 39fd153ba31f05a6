Release 1.3 with the power-weighted tile, from a fresh clone
============================================================

Cause
-----

The power-weighted tile, the tile's hold budgets and the scan tracer's clock inverters change both
levels' layouts and checks. ``make signoff`` was run once from a fresh clone of main at commit
``2d29f8b``, with an empty build folder and an empty home folder. The commits after it change only
records and documents.

Run
---

::

    git clone <repository> release_clone && cd release_clone
    env -i PATH=$PATH HOME=$(mktemp -d) TMPDIR=/tmp make signoff

It built both levels from their sources to GDS and views, ran the sign-off of each level and the
project's own checks, in 39 minutes 48 seconds, and exited 0:

::

    SIGNOFF PASS mimo_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    symbol_gate_open: expected fail, seen fail, exit 1, 23 ms
    GATING PASS
    tile landings: PASS
    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    column5_gate_open: expected fail, seen fail, exit 1, 692 ms
    GATING PASS
    PASS flat timing: setup and hold met flat at every corner and mode
    edge budgets: PASS
    PASS build/checks/xcheck/top_rtl.log
    PASS build/checks/xcheck/tile_netlist.log
    VALID RESET proofs PASS
    VALID RESET controls PASS

Both levels' final DEFs equal those of the working build byte for byte, and the sign-off's record check
passed on every figure of ``runs/signoff.csv`` (14 for the tile, 18 for the top). The lock check is not
applicable in a clone that stands alone; the working build's runs passed it (run
``release_1_3_weighted``).

``.ci/run`` passed on a fresh clone of ``d5fd068`` with an empty home folder in 8 minutes 44 seconds.

What was not run
----------------

- ``make handoff`` and ``make handoff-read`` are not part of ``make signoff``. They ran in the working
  build on the same layouts (runs ``release_1_3_weighted`` and ``edge_agreement``), where the top's
  read fails its own check across the tiles' edges on 36 figures.
- The ``--release`` runs of the sign-off ran in the working build on the same layouts.
