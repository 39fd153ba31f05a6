Release 1.5 from a fresh clone
==============================

``make signoff`` was run once from a fresh clone of main at commit ``60e48ca``, with an empty build
folder, to show that the committed sources rebuild release 1.5 as the working build made it. The
commits after it change only the pictures' scripts, records and documents.

Run
---

::

    git clone <repository> clone && cd clone
    make signoff

``make signoff`` built both levels from their sources to GDS and views, and ran the sign-off of each
with the project's own checks. It took 43 minutes 56 seconds and exited 0:

::

    SIGNOFF PASS mimo_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    GATING PASS
    SPARES PASS mimo_tile
    moved_spare: fails on moved      (and the other four spoiled layouts, each on its own reason)
    tile landings: PASS
    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    GATING PASS
    PASS flat timing: setup and hold met flat at every corner and mode
    edge budgets: PASS
    SPARES PASS satinwood_mimo
    UPDATE LOOP accumulator inputs: setup 32.0 ps at u_tap_accumulators.accumulators[72]$_DFFE_PP_/D (256 pins)
    PASS build/checks/xcheck/top_rtl.log

The clone has no lock to compare with, so its ``lock`` check is not applicable; the working build's
runs compared it (run ``release_1_5``). The record check passed at both levels, with the figures of
that run.

Result
------

.. list-table::
   :header-rows: 1

   * - File
     - Against the working build
   * - tile and top ``synth.v``, ``final.def``
     - the same, byte for byte
   * - tile and top LEF, and the Liberty views compared (tile FF, top SS)
     - the same, byte for byte
   * - tile and top ``final.gds``
     - the same size; 452 and 1,086 bytes differ, the dates that the library's and the structures'
       headers carry

Setup, hold, power and the other figures equal the working build's: the tile +17.6 ps, +4.1 ps and
7.980 mW, the top +12.7 ps, +6.3 ps and 148.53 mW.
