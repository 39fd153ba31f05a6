Tile IR sources from the top's grid
===================================

Cause
-----

The tile's IR run was fed at a typed list of 65 VDD and 52 VSS points, the M7 landings over tile (1, 0).
Each column of tiles sits at its own offset against the 8.064 um M7 pitch, so the other columns get
other landings, and some get four VDD landings per strap where column 0 gets five. The list also had
to be typed again after every change of the top's grid or the tile's abstract.

Fix
---

``scripts/tile_landings.py`` reads the M6-M7 vias of the top's special nets at the power-grid stage,
maps those over each tile into the tile's coordinates (row 2 is placed FS), checks that each lands on
a supply pin of its own net, and writes ``signoff/mimo_tile.power.toml``, which the tile's
configuration includes. Each net takes the tile with the fewest landings, and among equals the one
with the longest stretch of strap beyond its nearest landing. Today that is tile (1, 4) for both nets,
with four landings on every strap:

::

    # VDD: u_tile_1_4, 52 landings, reach 7.352 um (landings per tile 52 to 65)
    # VSS: u_tile_1_4, 52 landings, reach 7.480 um (landings per tile 52 to 65)

With ``--instance u_tile_1_0`` the script gives the typed list exactly, point for point and in the
same order, and tiles (2, 0) and (2, 4) give the same points as (1, 0) and (1, 4).
``make tile-landings-check`` failed on a copy of the grid without one VDD via over tile (1, 4)
(51 landings, reach 11.512 um) and on a copy without its ``SPECIALNETS`` section, and passes on the
grid as built.

Results
-------

We ran ``signoff run --only ir`` on two threads with the landings of row 1's tile in every column.
Rows 1 and 2 give the same points, so the eight columns cover all 16 tiles.

.. list-table::
   :header-rows: 1

   * - Column
     - VDD landings
     - VSS landings
     - VDD drop
     - VSS drop
     - ir_drop_pct
   * - 0 (the typed list)
     - 65
     - 52
     - 1.55 mV
     - 1.896 mV
     - 0.2709
   * - 1
     - 65
     - 52
     - 1.58 mV
     - 1.840 mV
     - 0.2629
   * - 2
     - 65
     - 52
     - 1.58 mV
     - 1.882 mV
     - 0.2689
   * - 3
     - 65
     - 52
     - 1.58 mV
     - 1.880 mV
     - 0.2686
   * - 4 (the rule's choice)
     - 52
     - 52
     - 1.59 mV
     - 1.880 mV
     - 0.2686
   * - 5
     - 52
     - 65
     - 1.60 mV
     - 1.858 mV
     - 0.2654
   * - 6
     - 52
     - 65
     - 1.59 mV
     - 1.859 mV
     - 0.2656
   * - 7
     - 52
     - 65
     - 1.57 mV
     - 1.909 mV
     - 0.2727

The tile's figure stays at 0.27%, against its share of 1.0%. VSS sets it in every column. In the four
columns whose voltages we read (0, 1, 4 and 7) the worst point is the same cell pin, at x = 19.872 um
and y = 59.94 um, so the drop there is mostly in the rows and the lower straps, and the landings move
it by less than 0.07 mV.

Open
----

The rule does not find the largest drop. Column 7 has five VSS landings per strap and still gives
0.2727%, against 0.2686% for the rule's choice, because the drop depends on where the landings fall against
the tile's own straps and its hot spot, which the landing count and the reach do not see. The margin
to the 1.0% share is 3.7 times, so we kept the geometric rule. The committed file is checked only in
``make signoff``, after the top's layout is built, because CI does not build the top's grid.
