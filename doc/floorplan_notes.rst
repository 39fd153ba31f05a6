Floorplan, power grid and threshold voltages
============================================

These notes give the tile's outline, the spine height, the power grid and the use of threshold
voltages, with the figures from which each follows. They are written at ``N_TAPS = 3``.

Floorplan
---------

The tile outline follows from the first synthesis of ``mimo_tile`` at the slow corner. The netlist holds
8,042 cells and 1,022 flip-flops in 1,101.9 um\ :sup:`2`. Swapping every flip-flop for its scan twin
adds 74.5 um\ :sup:`2`, so the cells take 1,176.4 um\ :sup:`2`. At the starting utilization of 62% the
core needs 1,897 um\ :sup:`2`, which at twice as tall as wide is 30.8 by 61.6 um. A margin of two sites
at each side and two rows at top and bottom, rounded to the grid, gives the outline below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Reason
   * - tile outline
     - 31.536 x 62.640 um
     - 219 and 435 steps of 0.144 um
   * - core
     - 568 sites by 228 rows
     - an even number of rows, so a tile flipped MX keeps its rails
   * - utilization after placement
     - 65.4%
     - port buffers and repair on top of the starting 62%

Widths step by 0.432 um and heights by 2.16 um, the least steps that lie on the 0.144 um grid shared by
the top's M3 and M5 tracks, on whole 0.054 um sites and on pairs of 0.27 um rows. Tile origins at the
top lie on multiples of 0.144 um, so every tile pin sits on a top track.

The plan's estimate of 48.6 x 97.2 um assumed 25,000 cells a tile. The tile synthesizes to a third of
that, so the outline, the column pitch and the top's width shrink with it.

Pins
~~~~

All 311 signal pins of the tile lie on its south edge, the edge that faces the spine. Row 2 is flipped
MX, so its pins face the spine from above. The pins alternate between M3 and M5 in pairs, one pair every
0.144 um, which is four M3 tracks and three M5 tracks between pins of one layer. The 156 pairs take
22.5 um of the 31.5 um edge, centred. From west to east they follow the data flow: reset and
configuration, the taps, the windows, the clock at the middle, then the symbol and the gradients, with
the scan ports at the two ends.

At ``N_TAPS = 4`` the tile has 399 pins, which take 28.8 um. The tile is then about 35 um wide, so the
edge still holds them at the same pitch.

Spine height
~~~~~~~~~~~~

All east-west traffic runs in the spine, and it may take at most half of the horizontal tracks. Net of
the top's own rails and straps, M2, M4 and M6 give about 56 tracks per um. The worst cut lies between
columns 0 and 1.

.. list-table::
   :header-rows: 1

   * - Signals across the cut
     - N = 3
     - N = 4
   * - samples for columns 1 to 7, both polarizations
     - 360
     - 384
   * - symbols of column 0 heading east
     - 32
     - 32
   * - partial gradients of column 0, both rows
     - 192
     - 256
   * - tap broadcast bus
     - 192
     - 256
   * - resets, valids and configuration
     - 30
     - 30
   * - total
     - 806
     - 958
   * - height at half the tracks
     - 28.8 um
     - 34.2 um
   * - spine height
     - 30.24 um (112 rows)
     - 34.56 um (128 rows)

Power grid
----------

The tile's grid has M1 and M2 rails along the rows, M5 straps running north-south and M6 straps running
east-west, both 5.4 um apart. The M6 straps are the tile's supply pins. Signals route on M1 to M6.

Over the tiles the top has only M7, which runs north-south. Its straps land on the tile's M6 pins, and
every M6 strap of the tile needs at least four landings of its own net. The M7 pitch of each net is
therefore at most the tile width over four, 7.88 um, which is tighter than the 12 um limit. A pitch of
7.488 um lies on both the M7 track pitch of 0.064 um and the 0.144 um grid, and gives four landings on
every strap wherever the tile sits.

The static drop of 3% is shared out as 1.0% in the tile and 2.0% in the top. The tile's own drop is
counted from the landings of M7 on its M6 pins, so the M6 between two landings belongs to the tile's
share. The top's share covers M7, the M8 and M9 mesh and the bumps.

Threshold voltages
------------------

LVT is the base. Synthesis reads the LVT libraries first, and only the LVT sequential library, so every
flip-flop and clock gate is LVT. The clock tree is built from LVT buffers. SLVT serves logic only, on
paths that need it, and is held to at most 28% of the cells of each level.

After placement the tile has 20.2% SLVT cells, 1,727 of 8,558 cells without taps.
