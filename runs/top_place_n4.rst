Top placement at four taps
==========================

Cause
-----

The top is laid out for the first time at ``N_TAPS = 4``, around the tile's abstract of 35.856 x
71.280 um and its slow-corner timing view.

Fix
---

The floorplan puts two rows of eight tiles around a 43.2 um spine, on the 0.144 um grid, in an outline
of 394.416 x 198.720 um. The flow then ran the well taps, the power grid, the scan swap, timing-driven
global placement, the stitching of the top's four chains, port buffers and electrical repair, detailed
placement and the report. No RTL was changed.

Figures
-------

Timing is at the slow corner with ideal clocks, 27 ps of setup uncertainty and 5% derates, with the
tile's Liberty read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup worst slack
     - +30.8 ps, ``rho`` of the correlation (stage 9)
   * - setup TNS
     - 0
   * - worst path into a tile
     - +193.8 ps, window to ``u_tile_2_7``
   * - worst path out of a tile
     - +125.2 ps, gradients of column 6 or 7 to the pair sums of pair 3 (stage 11)
   * - hold worst slack
     - +20.3 ps, input port to an input register
   * - cells of the top, without taps
     - 43,739
   * - cell area
     - 6,423.2 um2, 29.8% of the top's rows
   * - SLVT share
     - 12.6%
   * - scan chains 16 to 18, clk
     - 2,306 flip-flops each
   * - scan chain 19, ring_clk
     - 184 flip-flops
   * - global route overflow
     - 0
   * - M7 landings on tile straps
     - at least 4 on each of the 416 straps

Timing-driven placement added 28.7% of cell area in buffers and sizes, which met the rho paths that
synthesis had left 69.7 ps short.

Congestion at the column cuts, horizontal layers over the spine's height:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets across
     - Tracks used
     - Share
   * - 0|1
     - 983
     - 1,328 of 2,703
     - 49.1%
   * - 1|2
     - 851
     - 1,265 of 2,703
     - 46.8%
   * - 2|3
     - 1,387
     - 1,807 of 2,703
     - 66.9%
   * - 3|4
     - 1,117
     - 1,548 of 2,703
     - 57.3%
   * - 4|5
     - 1,196
     - 1,555 of 2,703
     - 57.5%
   * - 5|6
     - 1,187
     - 1,540 of 2,703
     - 57.0%
   * - 6|7
     - 1,273
     - 1,960 of 2,703
     - 72.5%

Five cuts use more than half of the tracks, so the spine does not yet meet its sizing rule once placed.

Report lines
------------

::

    tile timing view: build/mimo_tile/mimo_tile_SS.lib
    setup WNS 0.0 ps
    setup worst slack 30.8 ps
    setup TNS 0.0 ps
    hold worst slack 20.3 ps
    top cells without taps 43739
    scan chain 16: 2306 flip-flops, 0 tiles, true polarity
    scan chain 19: 184 flip-flops, 0 tiles, true polarity
    supply grid VDD connected
    supply grid VSS connected
    LANDINGS 416 tile straps, the fewest with 4 M6-M7 vias at u_tile_1_0 VSS y 182.349
    BUMPS 64 pads of 16.0 um, 4 rows of 16
