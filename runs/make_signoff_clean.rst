Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of main, with an empty build folder, as one command. It
synthesized and laid out the tile to GDS and views, ran the tile's sign-off and its floorplan and scan
checks, did the same for the top, and ran flat timing, the clock report and the unknown-state check.
It took 27 minutes and ended with exit 0.

::

    SIGNOFF PASS mimo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    PASS flat timing: setup and hold met flat at every corner and mode
    PASS build/checks/xcheck/top_rtl.log
    PASS build/checks/xcheck/tile_netlist.log

The record check passed at both levels, so the rebuilt figures lie within 2% of ``runs/signoff.csv``.
An earlier rebuild of the tile from the committed scripts gave a DEF and a netlist identical byte for
byte to those of run ``signoff_tile``.
