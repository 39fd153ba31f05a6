Release 1.4 from a fresh clone
==============================

Cause
-----

Release 1.4 must rebuild release 1.3's frozen layouts byte for byte and the ECO'd top with them.
``make signoff`` was run once from a fresh clone of main at commit ``24fcd59``, with an empty build
folder. The commits after it change only records, documents and the CI script's package list.

Run
---

::

    git clone <repository> clone && cd clone
    make signoff

``make signoff`` built the tile and release 1.3's top from their sources to GDS and views, then ECO 1
on that top, and ran the sign-off of all three configurations with the project's own checks on each. It
took 69 minutes 39 seconds and exited 0:

::

    SIGNOFF PASS mimo_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    tile landings: PASS
    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    PASS flat timing: setup and hold met flat at every corner and mode
    edge budgets: PASS
    cmp build/eco1/start_synth/synth.v build/satinwood_mimo/synth.v
    Note: [FLOW-063] 219 of 225 operators are built as the file of -like tells
    ECO PATCH 2 registers added, 2 rewired, 222 cells copied, 85 nets of the frozen layout reused
    SIGNOFF PASS satinwood_mimo_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    PASS flat timing: setup and hold met flat at every corner and mode
    edge budgets: PASS
    PASS build/checks/xcheck_eco1/top_rtl.log
    PASS build/checks/xcheck/top_rtl.log
    VALID RESET proofs PASS
    VALID RESET controls PASS

Every clock gating check passed, each listed mutant failing it as expected.

The frozen rebuild
------------------

The clone's final DEFs of the tile and of release 1.3's top are those of release 1.3 byte for byte
(MD5 ``5dc1d3a0`` and ``e453129b``, as in run ``make_signoff_1_3_views``), and so are the tile's three
timing views. The second synthesis of the frozen RTL, which writes the operator choices, gave release
1.3's synthesized netlist byte for byte, as the stage requires. The ECO'd top's DEF, LEF, Liberty at
SS, TT and FF, synthesized netlists and incrementally synthesized netlist equal the working build's. Its
GDS differs only in the time stamp that the merge writes.

What was not run
----------------

The lock check is not applicable in a clone that stands alone; the working build's runs passed it (run
``release_1_4``). The clone ran with the session's environment, not with an empty home folder; the
landing's CI run does that.
