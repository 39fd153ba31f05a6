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
     - 44,435
     - 
     - 
   * - clock trees and repair
     - +29.3 ps
     - +10.0 ps
     - 42,992
     - 
     - 
   * - global route and repair
     - +19.8 ps
     - +10.0 ps
     - 44,257
     - 0
     - 
   * - detailed route, fill, extracted
     - +24.7 ps
     - +9.0 ps
     - 44,257
     - 0
     - 0

The global route has no overflow. Six gcell edges, at the fences' edges and the west pins, use one
track more than the 10% margin leaves, and all lie within their capacity. Detailed routing took 79 s on
6 threads, with 668,748 um of wire and 487,164 vias, no router violation and no antenna violation.
The router's check after fill found nothing, and check_wiring found no fault.

Clock latency at the slow and the fast corner, extracted and without derates. A tile's registers lie
behind its pin by the insertion delay of its view, 145 ps at SS and 86 ps at FF for the slew at its pin.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - 6,918 top registers on clk
     - 356.9 to 380.4 ps, mean 372.0
     - 210.2 to 223.7 ps, mean 217.5
   * - 16 tile clock pins
     - 222.5 to 236.4 ps, mean 228.4
     - 131.0 to 137.3 ps, mean 134.7
   * - tile registers, pin plus insertion
     - about 373 ps
     - about 220 ps
   * - 184 registers on ring_clk
     - 145.0 to 156.8 ps
     - 81.8 to 87.1 ps
   * - clock slew at registers, largest
     - 35.5 ps
     - 21.3 ps

The clk tree has 705 buffers and the ring_clk tree 32. The root buffer of clk sits at the north edge of
the spine at its centre, fed by one M5 wire down the central channel. The tree builder's own figure for
the top's registers, over all corners and edges with derates, is 72 ps, and its repair round on clk
gained nothing and was undone. Hold repair added 2,467 buffers after the tree and 1,265 on global routes,
most of them on the scan chains and the input registers.

The merged GDS holds the 16 tiles from the tile's own GDS, 179 cells in all, with every tile where the
DEF places it. The top's LEF and its timing views at SS, TT and FF were written, each view in a session
of its own with the tile's view of that corner.

Not run here: DRC and LVS on the merged GDS, power and IR, and the flat timing across the tiles.

Report lines
------------

::

    [INFO CTS-0901]  Latency 264.6 - 423.1 ps, skew 158.6 ps, largest slew at a register 32.6 ps, wire 14498 um
    [INFO CTS-0901]  Latency 166.0 - 176.0 ps, skew 9.9 ps, largest slew at a register 24.3 ps, wire 713 um
    SUMMARY setup 29.3 ps, TNS 0.0 ps, hold 10.0 ps, cells 42992, area 47253.2 um2
    ELECTRICAL 0 slew, capacitance and fanout violations on global routes
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    SUMMARY setup 19.8 ps, TNS 0.0 ps, hold 10.0 ps, cells 44257, area 47370.8 um2
    [INFO DRT-0199]   Number of violations = 0.
    ANTENNA 0 violations
    SUMMARY setup 24.7 ps, TNS 0.0 ps, hold 9.0 ps, cells 44257, area 47370.8 um2
    BLOCK mimo_tile from build/mimo_tile/final.gds: 121 cells below it
    GDS build/satinwood_mimo/final.gds: 179 cells
