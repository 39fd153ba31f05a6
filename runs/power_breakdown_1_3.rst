Power of release 1.3 by class of cell
=====================================

Cause
-----

Release 1.3 set out to draw at most 161 mW on the bench's workload, 8% below release 1.2's 175.5 mW,
with fewer hold cells in the tile and fewer cells of the top's own. This record compares the sign-off's
power of both releases by class of cell. The figures come from the sign-off's per-instance tables of the
final layouts (runs ``signoff_tile`` and ``signoff_top`` of release 1.2, ``release_1_3`` of release 1.3),
read by ``scripts/power_breakdown.py``. Power is at TT on the workload. The top's figures are those of
its own cells, and each of its 16 tiles counts with the tile's own run.

Results
-------

::

    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN satinwood_mimo (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    power_mw=162.71, each mimo_tile counts with the 8.794 mW of its own run

.. list-table:: Power and cells of both releases
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - power, all 16 tiles in the top
     - 175.5 mW
     - 162.7 mW (-7.3%)
     - at most 161 mW
   * - power of a tile
     - 9.334 mW
     - 8.794 mW (-5.8%)
     - 
   * - power of the top's own cells
     - 26.19 mW
     - 22.01 mW (-16.0%)
     - 
   * - tile's hold-repair cells
     - 895
     - 197
     - at most 462
   * - tile's placed cells
     - 11,718
     - 11,049
     - 
   * - top's own placed cells
     - 53,010
     - 40,180
     - at most 46,000

.. list-table:: Tile, the sign-off's power by class in mW
   :header-rows: 1

   * - Class
     - Cells, 1.2
     - Release 1.2
     - Cells, 1.3
     - Release 1.3
   * - flip-flops
     - 1,336
     - 3.200
     - 1,336
     - 3.204
   * - clock gates
     - 9
     - 0.096
     - 9
     - 0.121
   * - clock-tree buffers
     - 95
     - 0.914
     - 86
     - 0.841
   * - hold repair
     - 895
     - 0.261
     - 197
     - 0.018
   * - setup repair and the placement's own repair
     - 252
     - 0.372
     - 423
     - 0.442
   * - port buffers and electrical repair
     - 399
     - 0.198
     - 398
     - 0.189
   * - logic of the filter
     - 3,570
     - 1.820
     - 3,540
     - 1.733
   * - logic of the gradient
     - 3,894
     - 1.879
     - 3,803
     - 1.700
   * - logic of the error and the rest
     - 1,268
     - 0.595
     - 1,257
     - 0.546
   * - total
     - 
     - 9.334
     - 
     - 8.794

.. list-table:: Top's own cells, the sign-off's power by class in mW
   :header-rows: 1

   * - Class
     - Cells, 1.2
     - Release 1.2
     - Cells, 1.3
     - Release 1.3
   * - flip-flops
     - 7,315
     - 7.813
     - 7,315
     - 8.473
   * - clock gates
     - 56
     - 0.308
     - 56
     - 0.344
   * - clock-tree buffers
     - 796
     - 3.904
     - 618
     - 3.531
   * - hold repair
     - 3,448
     - 0.752
     - 1,042
     - 0.172
   * - setup repair and the placement's own repair
     - 14,406
     - 8.323
     - 2,220
     - 1.195
   * - port buffers and electrical repair
     - 585
     - 0.164
     - 2,574
     - 2.213
   * - logic of the correlation
     - 14,204
     - 3.212
     - 14,169
     - 3.303
   * - logic of the gradient tree
     - 5,043
     - 1.289
     - 5,040
     - 1.301
   * - other logic
     - 7,157
     - 0.428
     - 7,146
     - 1.481
   * - total
     - 
     - 26.193
     - 
     - 22.012

What the tables show
--------------------

- In the tile the hold cells and the logic gave back 0.54 mW. The registers, a third of the tile's power,
  did not move: the workload keeps the clock gates open in 99% of its cycles (run ``clock_power``), so
  every register's clock pin toggles in nearly every cycle.
- The top lost 12,186 of the placement's buffers. Without them its registers and its electrical repair
  drive the spine's wires, so the registers draw 0.66 mW more, the port buffers and electrical repair
  2.05 mW more, and the logic that drives the input stage and the tiles' inputs 1.05 mW more. The net
  gain is 4.2 mW.
- The tiles make up 86% of the chip's power. A cut of 8% in the top's own cells alone would be worth
  1.1%, so the target rests on the tile's registers and datapath, which the physical flow can no longer
  reach: the tile's logic already uses the smallest sizes that ``DONT_USE`` allows on most of its cells.

The target of 161 mW is missed by 1.7 mW, 1% of the total. It stays open as the top's power goal in
``tb/pending``, and the top's sign-off is therefore OPEN on that goal alone.

What was not checked
--------------------

- Glitch power, which neither the flow nor the sign-off counts.
- The top's tiles under the top's own workload: each tile counts with its own bench's workload, as in
  release 1.2.
