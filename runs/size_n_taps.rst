Size against N_TAPS
===================

The requirements plan about 25,000 cells a tile at three taps per filter, 16,000 of the top's own and
416,000 in all, and let the number of taps go from 2 to 4 once trial synthesis gives the area. We
synthesized the tile at each value with the project's synthesis script at the slow corner, LVT and SLVT,
with the registers kept. The top was synthesized with the tiles as black boxes.

.. list-table::
   :header-rows: 1

   * - N_TAPS
     - Tile cells
     - Tile flip-flops
     - Tile area (um2)
     - Top's own cells
     - 16 tiles and top
   * - 2
     - 5,653
     - 728
     - 783.1
     - not run
     - 
   * - 3
     - 8,042
     - 1,022
     - 1,101.9
     - 24,985
     - 153,657
   * - 4
     - 10,269
     - 1,314
     - 1,411.2
     - 28,708
     - 193,012

Buffers and ties were 2 to 5 cells at every level, so the logic count is the cell count.

Four taps come nearest the planned tile, so ``N_TAPS`` is 4. Even then a tile has about 40% of the
planned cells. Multipliers of 6 and 8 bits and sums of 15 to 18 bits are small in this library, and the
estimate of 25,000 was made before any synthesis. The design is neither padded nor cut to reach the
estimate, so the documents state the measured size.

After the timing changes to the tile's configuration inputs and to the penalty path, the figures at
``N_TAPS = 4`` are 10,148 cells a tile and 29,590 for the top's own logic, or 191,958 synthesized
cells in all. Placement, the clock trees and repair add to this. The routed tile holds 11,822 cells
(run ``tile_route``) and the placed top 43,739 of its own (run ``top_place_n4``), about 233,000 in all.

The top's own logic is 1.8 times the planned 16,000 cells, within the specification's limit of 32,000
at synthesis. Of its 7,102 flip-flops, 2,313 are in the tap broadcast (the broadcast register and eight
column tap registers), 1,259 in the gradient tree, 1,202 in the input stage, 1,011 in the correlation and
513 in the accumulators, counted by instance name in the synthesized netlist.
