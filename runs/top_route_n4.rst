Top clock trees and routing
===========================

Cause
-----

The top was placed with its column fences (``top_fence_n4``) and needed its clock trees, routes, fill,
merged GDS and hand-off views.

Fix
---

The top has stage scripts of its own for the tree and the global route. ``clk`` enters at the north
centre, over the central channel, and ``ring_clk`` beside it, and each gets its own tree. The tree counts
the tiles' clock pins with the insertion delay of their timing views, so the top's registers are
balanced against the tiles' registers. After the tree the constraints are read again with the tree
built, so the port delays count from the registers' mean arrival, and setup and hold are repaired at the
slow and the fast corner together. The fast corner reads the tile's fast view. Setup is repaired with the
scan enable held at 0, as the functional mode has it, and the enable is freed for hold repair alone.

The first route stopped at global routing. On global routes the electrical repair cut 2,949 long spine
nets into 19,413 buffers although no slew, capacitance or fanout limit was broken, and the second route
then overflowed beside column 5, where the correlation's fence reached the tiles' pins. The global-route
stage now repairs electrical limits only where one is broken, the fence stops 2.16 um short of the pin
edges, and the adjustment is 10%, which the 385 sample pins on the west edge need. Bump pins in the
outer rows had reached past the ends of the M9 straps, which the router marked as 24 ports not drawn,
so each pin now covers only the strap beneath its pad.

Figures
-------

Timing is the flow's own, at the slow and the fast corner together, with the scan enable held.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
     - Cells
     - Overflow
     - Violations
   * - detailed placement, ideal clocks
     - +32.4 ps
     - +21.1 ps
     - 44,455
     - 
     - 
   * - clock trees and repair
     - +29.2 ps
     - +10.0 ps
     - 43,006
     - 
     - 
   * - global route and repair
     - +25.6 ps
     - +6.8 ps
     - 44,246
     - 0
     - 
   * - detailed route, fill, extracted
     - +25.7 ps
     - +8.8 ps
     - 44,246
     - 0
     - 0

The global route has no overflow. Five gcell edges, at the fences' edges and the west pins, use one
track more than the 10% margin leaves, and all lie within their capacity. Detailed routing took 62 s on
6 threads, with 668,517 um of wire and 485,027 vias, no router violation and no antenna violation.
The router's check after fill found nothing, and check_wiring found no fault.

Clock latency at the slow and the fast corner, extracted and without derates. A tile's registers lie
behind its pin by the insertion delay of its view, 145 ps at SS and 86 ps at FF for the slew at its pin.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - 6,918 top registers on clk
     - 359.3 to 382.0 ps, mean 373.7
     - 210.9 to 225.1 ps, mean 218.6
   * - 16 tile clock pins
     - 223.4 to 238.1 ps, mean 229.8
     - 131.7 to 138.3 ps, mean 135.6
   * - tile registers, pin plus insertion
     - about 375 ps
     - about 221 ps
   * - 184 registers on ring_clk
     - 144.6 to 156.4 ps
     - 81.6 to 86.9 ps
   * - clock slew at registers, largest
     - 36.5 ps
     - 22.6 ps

The tiles' registers are thus clocked within 1 ps of the top's mean at SS and 3 ps at FF. The clk tree
has 705 buffers and the ring_clk tree 32. The root buffer of clk sits at the north edge of
the spine at its centre, fed by one M5 wire down the central channel. The tree builder's own figure for
the top's registers, over all corners and edges with derates, is 72 ps. Hold repair added 2,563 buffers
after the tree and 1,240 on global routes, most of them on the scan chains and the input registers.

The merged GDS holds the 16 tiles from the tile's own GDS, 179 cells in all, with every tile where the
DEF places it. The top's LEF and its timing views at SS, TT and FF were written, each view in a session
of its own with the tile's view of that corner.

After the tree and its repairs, the cut shares read as at placement are 34.8, 32.3, 37.5, 48.5, 44.2,
30.1 and 39.4% from cut 0|1 to cut 6|7.

Not run here: DRC and LVS on the merged GDS, power and IR, and the flat timing across the tiles.

Report lines
------------

::

    [INFO CTS-0901]  Latency 264.6 - 423.1 ps, skew 158.6 ps, largest slew at a register 32.6 ps, wire 14498 um
    [INFO CTS-0901]  Latency 166.0 - 176.0 ps, skew 9.9 ps, largest slew at a register 24.3 ps, wire 713 um
    SUMMARY setup 29.2 ps, TNS 0.0 ps, hold 10.0 ps, cells 43006, area 47243.7 um2
    ELECTRICAL 0 slew, capacitance and fanout violations on global routes
    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    SUMMARY setup 25.6 ps, TNS 0.0 ps, hold 6.8 ps, cells 44246, area 47360.1 um2
    [INFO DRT-0199]   Number of violations = 0.
    ANTENNA 0 violations
    SUMMARY setup 25.7 ps, TNS 0.0 ps, hold 8.8 ps, cells 44246, area 47360.1 um2
    BLOCK mimo_tile from build/mimo_tile/final.gds: 121 cells below it
    GDS build/satinwood_mimo/final.gds: 179 cells
