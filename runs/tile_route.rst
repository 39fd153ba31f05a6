Tile clock tree and routing
===========================

Cause
-----

The tile had stages up to detailed placement only. The top needs a routed macro with its GDS, its LEF and
its Liberty at three corners.

Fix
---

New stages build the tile's own clock tree, route it and fill the rows. The tree's wires are estimated on
M5, where it is routed, instead of at the platform's value for all layers. Its skew is bounded to 20 ps.
After the tree the constraints are read again, so the port delays count from the registers' mean clock
arrival. From the tree on, every stage times the slow and the fast corner together and repairs hold with
a margin of 10 ps. The scan enable is freed from its case analysis during repair, so the shift paths get
hold repair as well.

The first fill run stopped because the rows next to SLVT cells had no filler of their implant. The fill
stage now takes the plain fillers of both threshold voltages. Decap cells stay out, since they can break
spacing to wires that are already routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
     - Cells
     - Area
     - Overflow
     - Violations
   * - detailed placement
     - +6.8 ps
     - +8.9 ps
     - 10,823
     - 1,580.0 um\ :sup:`2`
     - 
     - 
   * - clock tree
     - +20.4 ps
     - +10.0 ps
     - 11,668
     - 1,657.4 um\ :sup:`2`
     - 
     - 
   * - global route
     - +17.6 ps
     - +10.0 ps
     - 11,822
     - 1,674.4 um\ :sup:`2`
     - 0
     - 
   * - detailed route, extracted
     - +22.3 ps
     - +9.9 ps
     - 11,822
     - 1,674.4 um\ :sup:`2`
     - 0
     - 0

The tree has 87 buffers over 1,336 flip-flops and 9 clock gates, with a latency of 155 to 162 ps at
the slow corner. Hold repair added 770 buffers after the tree, most of them on the scan chain, and 154
more on global routes. The final utilization is 68.9%, and 21.6% of the cells are SLVT. No antenna
violation was found after routing.

Report lines
------------

::

    SUMMARY setup 20.4 ps, TNS 0.0 ps, hold 10.0 ps, cells 11668, area 1657.4 um2
    SUMMARY setup 17.6 ps, TNS 0.0 ps, hold 10.0 ps, cells 11822, area 1674.4 um2
    SUMMARY setup 22.3 ps, TNS 0.0 ps, hold 9.9 ps, cells 11822, area 1674.4 um2
    ANTENNA 0 violations
