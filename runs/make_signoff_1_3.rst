Release 1.3 from a fresh clone
==============================

Cause
-----

Release 1.3 changes the layout flow of both levels and adds a power goal to the top's sign-off. ``make
signoff`` was run once from a fresh clone of main at commit ``b1170c2``, with an empty build folder. The
commits after it add only the records, the README and the integration notes.

Run
---

::

    git clone <repository> release_clone && cd release_clone
    make signoff

It built both levels from their sources to GDS and views, ran the sign-off of each level and the
project's own checks, in 40 minutes 16 seconds, and exited 0:

::

    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    symbol_gate_open: expected fail, seen fail, exit 1, 16 ms
    GATING PASS
    tile landings: PASS
    SIGNOFF OPEN satinwood_mimo (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    column5_gate_open: expected fail, seen fail, exit 1, 371 ms
    collect4_gate_open: expected fail, seen fail, exit 1, 354 ms
    action_register_unreset: expected fail, seen fail, exit 1, 346 ms
    GATING PASS
    PASS flat timing: setup and hold met flat at every corner and mode
    PASS build/checks/xcheck/top_rtl.log
    PASS build/checks/xcheck/tile_netlist.log
    VALID RESET controls PASS

Both levels' final DEFs equal those of the working build byte for byte, and the sign-off's record check
found every figure of ``runs/signoff.csv`` within 2%. The top's sign-off is OPEN on its power goal
alone, which ``tb/pending`` lists (162.7 mW against 161 mW), so ``make`` goes on past it.

What was not run
----------------

- ``make handoff`` and ``make handoff-read`` are not part of ``make signoff``. They ran in the working
  build on the same layouts (run ``release_1_3``).
