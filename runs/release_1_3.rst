Release 1.3 sign-off runs
=========================

Cause
-----

Release 1.3 keeps the RTL and the locked testbench of release 1.2 and changes the layout flow: no
buffering against crosstalk in the top's placement, scan chains ordered by clock leaf, hold repair with
delay cells, a power recovery stage, a denser tile, placement and repairs that price the workload's
power, and a last ECO stage for hold. Both levels were rebuilt and signed off in the working build, then
from a fresh clone with ``make signoff`` (run ``make_signoff_1_3``). The top's sign-off now carries the
release's power target as a goal.

Results
-------

::

    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN satinwood_mimo (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup at SS
     - +19.1 ps
     - +19.0 ps
   * - hold at FF
     - +4.3 ps
     - +4.5 ps
   * - power at TT on the workload
     - 8.794 mW
     - 162.71 mW, 22.01 mW of its own
   * - IR drop
     - 0.48%
     - 1.29%
   * - placed cells
     - 11,049
     - 40,180 of its own
   * - mutants, general and control draws
     - 29 of 30, 11 of 11
     - 28 of 30, 17 of 20
   * - clock skew
     - 7.5 ps
     - 30.0 ps

The top passes every check but its power goal, which ``tb/pending`` lists. The survivors of the mutant
draws are those of release 1.2: tile 4 and top 2, 10, 108, 109 and 110.

The tile's run with ``--release`` passes in 6.6 minutes. The top's fails on its power goal alone, since
nothing may be open in a release run, in 19.9 minutes:

::

    signoff run signoff/mimo_tile.toml --release --out build/signoff/release_mimo_tile
    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/satinwood_mimo.toml --release --out build/signoff/release_satinwood_mimo
    SIGNOFF FAIL satinwood_mimo (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Every other release bar holds at the top, the mutant bars and the record check among them.

Own checks
----------

On the same layouts:

- floorplan and scan targets pass at both levels; the SLVT share at placement is 19.9% in the tile and
  19.9% of the top's own cells, and the longest ``clk`` chain has 1,501 registers against a mean of
  1,500.4;
- scan shift passes through the tile's chain and the top's 20 chains, in the order that the clock-tree
  stage listed;
- the clock gating check passes on both final netlists;
- flat timing passes at SS and FF in both modes. With the router's extraction the worst flat setup is
  +10.9 ps at SS, inside a tile, and the worst flat hold +5.6 ps at FF, also inside a tile. Across the
  tiles' edges flat hold at FF is +38.8 ps into the tiles and +40.8 ps out of them.

Hand-off
--------

``make handoff`` wrote both levels' folders, and ``make handoff-read`` read each alone at SS, TT and FF
in both modes. Its setup and hold equal the sign-off's at both levels: the tile +19.1 ps at SS and
+4.3 ps at FF, the top +19.0 ps and +4.5 ps.

At the top it also read the folders flat, each tile as its hand-off netlist and SPEF, and compared
every path across a tile's edge:

::

    func  SS setup 16 blocks, largest difference 6.7 ps, worst scan segment u_tile_2_3 scan_out 236.1 against 240.2 ps
    func  TT setup 16 blocks, largest difference 4.7 ps, worst scan segment u_tile_2_3 scan_out 322.3 against 325.0 ps
    func  TT hold  16 blocks, largest difference 3.4 ps, worst scan segment u_tile_2_4 scan_in 62.8 against 63.0 ps
    func  FF hold  16 blocks, largest difference 2.3 ps, worst scan segment u_tile_2_4 scan_in 43.6 against 43.6 ps
    func SS setup worst out of: on the views 35.5 ps, flat 42.2 ps, -6.7 ps
    FAIL edge agreement: 1 figures differ by more than 5 ps or lack a path

The one figure over the limit is the worst setup out of the tiles at SS, from ``grd_co[24]`` of tile
(2, 5) into the gradient tree. On the view the pin drives 19.7 fF with an arrival of 618.7 ps, flat
610.0 ps. The view tables its output at 5.76 and 46.08 fF and interpolates between them, where the
output buffer's delay is curved. At release 1.2 the placement's buffers stood next to the tiles'
outputs and kept their loads small. The view errs on the safe side, but the check fails, and it stays a
listed miss of this release. In ``shift`` mode all figures lie within 4.6 ps.

What was not run
----------------

- The top's release run with its power goal taken out, since the goal belongs to the release.
