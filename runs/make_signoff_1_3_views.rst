Release 1.3 with the views on the sign-off's parasitics, from a fresh clone
==========================================================================

Cause
-----

The tile's views are now written on the sign-off's parasitics, and the top was rebuilt on them (run
``release_1_3_views``). ``make signoff`` was run once from a fresh clone of main at commit ``46babcf``,
with an empty build folder and an empty home folder, and ``make handoff`` and ``make handoff-read``
after it in the same clone. The commits after it change only records and documents.

Run
---

::

    git clone <repository> release_clone && cd release_clone
    env -i PATH=$PATH HOME=$(mktemp -d) make signoff
    make handoff LEVEL=mimo_tile && make handoff LEVEL=satinwood_mimo && make LEVEL=satinwood_mimo handoff-read

``make signoff`` built both levels from their sources to GDS and views, ran the sign-off of each
level and the project's own checks, in 38 minutes 32 seconds, and exited 0:

::

    SIGNOFF PASS mimo_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    symbol_gate_open: expected fail, seen fail, exit 1, 15 ms
    GATING PASS
    tile landings: PASS
    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    column5_gate_open: expected fail, seen fail, exit 1, 365 ms
    GATING PASS
    PASS flat timing: setup and hold met flat at every corner and mode
    edge budgets: PASS
    PASS build/checks/xcheck/top_rtl.log
    PASS build/checks/xcheck/tile_netlist.log
    VALID RESET proofs PASS
    VALID RESET controls PASS

Both levels' final DEFs and the tile's three timing views equal those of the working build byte for
byte, and the sign-off's record check passed on every figure of ``runs/signoff.csv``. The lock check
is not applicable in a clone that stands alone; the working build's runs passed it (run
``release_1_3_views``).

In the same clone, ``make handoff`` wrote both levels' folders and ``make LEVEL=satinwood_mimo
handoff-read`` passed its own check, with the same figures as the working build, in about 20 minutes:

::

    func  SS setup 16 blocks, largest difference 1.6 ps, worst scan segment u_tile_2_5 scan_out 129.7 against 131.1 ps
    func  FF hold  16 blocks, largest difference 0.6 ps, worst scan segment u_tile_2_2 scan_in 34.8 against 35.3 ps
    shift SS setup 16 blocks, largest difference 1.4 ps, worst scan segment u_tile_2_5 scan_out 5580.7 against 5582.1 ps
    PASS edge agreement: the read on the blocks' views is within 5 ps of the flat read across the blocks' edges

What was not run
----------------

- The ``--release`` runs of the sign-off ran in the working build on the same layouts (run
  ``release_1_3_views``), not in the clone.
- ``make LEVEL=mimo_tile handoff-read`` was not run again: the tile's folder changed only in its
  timing views, which that read does not take. It passed in run ``release_1_3_weighted`` on the same
  tile layout and SPEF.
