Release 1.1 from a fresh clone
==============================

Cause
-----

Release 1.1 is signed off by one ``make signoff`` from a fresh clone of main, with an empty build folder
and an empty home folder, at commit ``94fd32d``. The release commit after it adds only this record and
the README's status.

Run
---

::

    git clone <repository> release_clone && cd release_clone
    env -i PATH=$PATH HOME=$(mktemp -d) TMPDIR=/tmp make signoff

It built both levels from their sources to GDS and views, checked every view for the scan ports' arcs,
ran the sign-off of each level and the project's own checks, in 25 minutes 26 seconds, and exited 0:

::

    PASS view arcs: build/mimo_tile/mimo_tile_SS.lib: 3 scan ports have their arcs
    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    PASS view arcs: build/satinwood_mimo/satinwood_mimo_SS.lib: 42 scan ports have their arcs
    tile landings: PASS
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    PASS flat timing: setup and hold met flat at every corner and mode

The record check of each level passed against ``runs/signoff.csv``. Both final DEFs, and the timing
views of both levels at SS, TT and FF, are byte for byte those of release 1.0 and of the working
checkout, where run ``release_1_1`` signed them off.

Figures
-------

The mutant figures are those of run ``release_1_1``: the tile 29 of 30 and 11 of 11, the top 28 of 30
and 17 of 20. Setup, hold, power and area equal release 1.0's, as the record check shows.

Not run
-------

``make handoff`` and ``make handoff-read`` are not part of ``make signoff`` and were run in the working
checkout only (run ``views_both_modes``). ``.ci/run`` passed on a fresh clone of ``05f2bef``, whose
build files equal those of ``94fd32d``, in 9 minutes 47 seconds.
