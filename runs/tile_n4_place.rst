Tile placement at four taps
===========================

Cause
-----

``N_TAPS`` went from 3 to 4, and the configuration inputs of the tile are now registered at its edge.
The tile was synthesized again and its outline derived anew at a starting utilization of 62%, twice as
tall as wide, on the 0.144 um grid with an even number of rows.

Fix
---

The outline is frozen at 35.856 x 71.280 um with its 399 pins on the south edge, in the order that the
level's settings give. The tile was placed with the existing stages, from floorplan to detailed placement.

Figures
-------

Timing is at the slow corner with an ideal clock, 27 ps of setup uncertainty and 5% derates, after scan
swap and stitching.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three taps
     - Four taps
   * - synthesized cells
     - 8,042
     - 10,148
   * - flip-flops
     - 1,022
     - 1,336
   * - setup worst slack after placement
     - -12 ps
     - +6.8 ps
   * - cells after placement, without taps
     - 8,558
     - 10,823
   * - utilization after placement
     - 65.4%
     - 64.3%

The earlier misses were all on the ``cfg_error_shift`` port path. With the configuration registered at
the edge, the worst path now runs inside the gradient stage, from the delayed window register to a
partial gradient register, through the rounding adder.

Report lines
------------

::

    setup worst slack 6.8 ps
    setup TNS 0.0 ps
    hold worst slack 8.9 ps
    outline 35.856 x 71.280 um
    cells without taps 10823
    SLVT share 21.1 % (2289 cells)
    utilization 64.3 %
    scan chain 1336 flip-flops from scan_in to scan_out, true polarity
