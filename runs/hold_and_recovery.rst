Hold cells, power recovery and the tile's placement
===================================================

Cause
-----

Release 1.2 carried 895 hold cells in the tile and 3,448 in the top's own cells. We traced each hold
cell of the final layouts downstream to the pin that it serves and upstream to the cell that drives
its chain.

.. list-table:: Hold cells of release 1.2 by what they serve
   :header-rows: 1

   * - Level
     - Input port to register
     - Scan link
     - Register or logic to register
     - Other
   * - tile
     - 474
     - 294
     - 110
     - 17
   * - top
     - 449
     - 2,053
     - 692
     - 254

In the tile the inputs and the scan links make up 86%. Timed after the tree and before any repair,
the tile's 1,336 scan links had only 2 that missed hold at FF, but 271 came within the flow's hold
margin of 10 ps: a link from ``QN`` to ``SI`` has 30 ps of clock to output against 5 ps of hold time
and 8 ps of uncertainty, and the stitched order joined registers of different leaf buffers up to 19 ps
apart. The 243 inputs that missed were the taps (128), the windows (96) and the configuration (19). Their
registers sit behind clock gates, 10 to 15 ps later than the mean arrival that the input budget counts
from, and the port buffer gives them 11 ps:

::

    u_filter.window_cr[N]   48 endpoints, worst -15.63 ps
    u_filter.taps_co[N]     64 endpoints, worst -14.13 ps
    modulus[N]              16 endpoints, worst  -5.78 ps

Each such input took two buffers of 10 ps at FF to reach the margin. At global route the place-and-route
tool also padded ends that met the margin narrowly, against crosstalk that the sign-off does not time
(RSZ-9495, 121 to 164 cells a stage in the tile).

Fix
---

- The chains are ordered again behind the tree, leaf buffer by leaf buffer, nearest register first
  within a leaf, so 94% of the links join two registers of one leaf (``flow/scan_order.tcl``).
- Hold repair uses the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which ``DONT_USE`` bars for
  every other step. One of them replaces two or three buffers.
- The hold margin follows from release 1.2, where the flow's and the sign-off's hold agreed within
  0.6 ps and global routes and the routed layout within 1.4 ps: 5 ps in the tile. The top keeps 10 ps,
  because its last repair's estimate came out up to 8 ps above the routed hold on scan inputs into late
  leaves. A last stage repairs the routed layout where it reads less than 3 ps.
- Only ends that miss the margin are repaired, without the tool's padding.

.. list-table:: Tile at global route, each change on top of the one before
   :header-rows: 1

   * - Change
     - Hold cells
     - Setup (ps)
     - Hold (ps)
   * - release 1.2
     - 924
     - 4.9
     - 9.8
   * - margin 5 ps
     - 686
     - 5.6
     - 5.6
   * - delay cells
     - 484
     - 6.7
     - 5.9
   * - order by leaf
     - 338
     - 9.4
     - 6.0
   * - no padding of ends that meet
     - 181
     - 9.8
     - 5.0

The first leaf order followed the stitched chain's order within each leaf and lengthened the routed
wires from 52,420 to 54,333 um, which cost 0.09 mW in the registers' switching. Taking the nearest
register within each leaf brought them back to 52,712 um.

The inputs still carry 191 of the tile's 197 hold cells, and the scan links 4. Those on the inputs follow from the tile's input budget of
``-min 0`` at the registers' mean arrival, which the specification's tile limits fix (the ``-min`` at
most 0). Flat timing at the top reads more hold than that budget across every tile's edge, so a budget
derived from the top would take these cells out, but the limits do not allow one above 0.

Power recovery
--------------

The new stage ``11_recover`` gives setup slack beyond a margin back to power. Each cell with more slack
than the margin at SS takes its LVT twin of the same size, or a smaller size, if every path through it
and through the drivers of its inputs keeps the margin. A change that lowers the layout's worst slack
below the margin is taken back, and so are the changed cells on any path that still ends below it once
all changes stand. Hold is then repaired, and only the changed nets are routed again.

The place-and-route tool's own recovery (``repair_timing -recover_power``) was tried first. In both
levels it took back everything it tried, because it saved no area.

The margin is 10 ps in the tile, where the sign-off read the routed tile 16 ps better than the flow's
global routes. The top's first runs kept 20 ps and lost up to 20 ps in detailed routing, so that the flow
read -0.6 ps on the routed top. The top keeps 30 ps.

.. list-table:: Recovery on the final flow
   :header-rows: 1

   * - Level
     - Cells changed
     - Taken back
     - Area
   * - tile
     - 840
     - 2
     - 1,600.8 to 1,599.9 um2
   * - top
     - 5,640
     - 71
     - 47,159.3 to 47,140.2 um2

Before placement priced the workload's power, the recovery changed 1,974 of the tile's cells, most of
them from SLVT to LVT (the tile's SLVT share fell from 24.4% to 7.3%). It gains little power: the tile
without and with registers in the recovery read 8.903 and 8.898 mW at sign-off. With the pricing, the
repairs before it leave less to take, and it changed 840. The repairs already size down: the tree's
repair resized 10,021 of the top's cells to smaller ones at release 1.2.

Placement and the workload's power
----------------------------------

Each change was judged by the flow's own power at TT on the tile's final layout, and kept when it lowered
the power. Sign-off figures come from ``signoff run --only power``.

.. list-table:: Tile power on the workload
   :header-rows: 1

   * - Change
     - Flow (mW)
     - Sign-off (mW)
     - Kept
   * - release 1.2
     - 9.461
     - 9.334
     - 
   * - hold cells as above, first leaf order
     - 
     - 9.193
     - yes
   * - with recovery
     - 
     - 9.028
     - yes
   * - nearest register within a leaf
     - 
     - 8.987
     - yes
   * - placement density 0.80
     - 
     - 8.875
     - yes
   * - registers in the recovery
     - 9.026
     - 8.898
     - yes
   * - the tool prices the workload's power
     - 8.915
     - 8.794
     - yes
   * - price of power at 2 and at 5 per cent of area
     - 8.956, 8.894
     - 
     - no
   * - placement density 0.90
     - 
     - 
     - no, global routes overflowed by 37 tracks
   * - clock buffers of x2 to x6
     - 9.069
     - 
     - no
   * - clock buffers of x6 to x12
     - 9.026
     - 
     - no, same tree
   * - placer without its own repair
     - 9.092
     - 
     - no, 166 fewer cells

The place-and-route tool prices the power of a test of the ports in placement and repairs
(``set_power_test``). The flow writes the ports of the bench's workload as VCD from the RTL, and every
stage that places or repairs reads it. Differences under 0.5% lie within what one run differs from the
next when a stage upstream changes.

What was not checked
--------------------

- The effect of each change on the top alone; the top was judged on its whole flow after the tile.
- Glitch power, which neither the flow nor the sign-off counts.
- Crosstalk: the padding that the tool's hold repair gave narrow ends, and the buffers that its
  placement gave the top against crosstalk, are gone, and nothing times coupling.
