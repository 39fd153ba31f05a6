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

All east-west traffic between the columns runs in the spine, because the tiles obstruct M1 to M6 and M7
runs north-south. It may take at most half of the horizontal tracks. Net of the top's own rails and
straps, M2, M4 and M6 give about 56 tracks per um, so the spine carries 28 signals per um of its height.

The signals at each boundary between columns follow the data flow, and each crosses a cut once. The
input registers at the west edge feed the window registers of every column, so the samples that columns
east of a cut still need cross it. Each column's collection registers send its symbols east to the output
registers. The gradient tree adds each pair of columns in the column of the pair nearer the centre, adds
each half beside the centre, and forms the total at the centre, where the accumulators and the
broadcast register also sit. The broadcast register drives one bus per half into the tap register of
every column. The correlation sits whole in column 5, which holds the fewest registers of its own. It
takes the windows of columns 3 and 4 from the west and sends its penalty back to the centre. The symbols
that it needs pass through column 5 on their way east.

The table counts the cut between columns ``k`` and ``k + 1`` at ``N = 4``. A cut inside a pair carries
one column's partial gradients, 256 bits for both rows, and the cuts at 2|3 and 4|5 also carry the outer
pair's sums, 8 taps of two 10-bit parts. The centre cut carries one half's sums, 8 taps of two 13-bit
parts. The broadcast bus holds the four tap sets of the two rows, 256 bits.

.. list-table::
   :header-rows: 1

   * - Signals across the cut
     - 0|1
     - 1|2
     - 2|3
     - 3|4
     - 4|5
     - 5|6
     - 6|7
   * - samples for the columns to the east
     - 384
     - 336
     - 288
     - 240
     - 192
     - 144
     - 96
   * - symbols heading east
     - 32
     - 64
     - 96
     - 128
     - 160
     - 192
     - 224
   * - gradients and sums toward the centre
     - 256
     - 160
     - 416
     - 208
     - 416
     - 160
     - 256
   * - tap broadcast bus
     - 256
     - 256
     - 256
     - 256
     - 256
     - 256
     - 256
   * - windows for the correlation, and its penalty
     - 0
     - 0
     - 0
     - 116
     - 212
     - 0
     - 0
   * - resets, valids, gate enables, configuration and scan
     - 36
     - 36
     - 36
     - 36
     - 36
     - 36
     - 36
   * - total
     - 964
     - 852
     - 1,092
     - 984
     - 1,272
     - 788
     - 868

The count alone does not size the spine. Placed, a net across a cut takes 1.3 to 1.5 horizontal tracks
at the cut, because the wires of the cells beside it share the tracks, and the centre's own units lie on
both sides of the centre cut. The correlation sets the second bound. With its logic it holds 1,733
um\ :sup:`2`, over a quarter of the top's cells, and spread over two columns its own products crossed a
cut by the hundred. It is therefore fenced whole into column 5, at 70% of the rows and 42.6 um wide
within the 47.8 um column pitch, and 2.16 um at each tile edge is left to the tiles' pins.

At 62.6 horizontal tracks per um of spine, the centre cut, which carries the most at 1,279 nets on 1,890
tracks, needs 60.4 um at half use. The correlation's fence needs 58.3 um of rows, and 64.8 um with its
clearances and the halos, which binds. The spine is 64.8 um (240 rows). With tiles of 35.856 x 71.280 um, channels and side strips of 11.952 um and a north strip of
10.8 um, the outline is 394.416 x 220.320 um, 1.79 times as wide as tall.

Measured at placement
~~~~~~~~~~~~~~~~~~~~~

Each column's own registers are fenced to the column over the full height of the spine, at half the
rows' room: its window, collection and tap registers, the pair sums in the pair's column nearer the
centre, and the half sums in columns 3 and 4. The correlation has its own fence in column 5. The placed
top was routed globally on M1 to M7 and read at the middle of each channel, over the height of the spine.
Nets across a cut are the signal nets with pins on both sides. Tracks are the global router's use and
capacity of the horizontal layers.

.. list-table::
   :header-rows: 1

   * - Cut
     - Counted
     - Nets across
     - Tracks used of 4,053
     - Share
   * - 0|1
     - 964
     - 982
     - 1,387
     - 34.2%
   * - 1|2
     - 852
     - 869
     - 1,297
     - 32.0%
   * - 2|3
     - 1,092
     - 1,106
     - 1,498
     - 37.0%
   * - 3|4
     - 984
     - 1,279
     - 1,890
     - 46.6%
   * - 4|5
     - 1,272
     - 1,335
     - 1,727
     - 42.6%
   * - 5|6
     - 788
     - 805
     - 1,207
     - 29.8%
   * - 6|7
     - 868
     - 886
     - 1,585
     - 39.1%

Every cut stays under half of its tracks. Six cuts carry within 7% of the count. The centre cut carries
30% more, the wires between the accumulators, the tree's total and the broadcast register, which lie on
both sides of it.

.. figure:: images/satinwood_mimo_placed.png
   :width: 100%

   The top after detailed placement in run ``top_fence_n4``. The fences hold each column's registers in a
   strip at the column's centre, and the correlation fills most of column 5. The channels and the strips
   beside the tiles stay empty.

Routed
~~~~~~

The top routes on M1 to M7 with no overflow and no router violation, and over the tiles only on M7.
``clk`` runs from its pin at the north centre down the central channel on M5 to the root buffer at the
middle of the spine's north edge, and its tree spreads along the spine to the tiles' clock pins and the
top's registers.

.. figure:: images/satinwood_mimo_routed.png
   :width: 100%

   The routed top in run ``top_route_n4``, with the fill cells and supply nets hidden. The tiles' scan
   wires cross the north row of tiles on M7, and the ring's wires and the clock trunk come down the
   central channel.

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
