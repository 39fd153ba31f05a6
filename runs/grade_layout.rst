The 1.2 GHz grade: layouts
==========================

Both levels were laid out at 833 ps from release 1.6's RTL, which the grade does not change. Each
attempt below changed one thing for a reason read off the one before. Figures are the flow's own
reading of the routed layout on the sign-off's extraction (``build/LEVEL/final.timing``), setup at SS
and hold at FF, in the functional mode; the scan shift mode keeps more than 5 ns of setup throughout.
The starting point is run ``grade_start``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed, and why
     - Tile setup / hold
     - Top setup / hold
   * - a0
     - the flow as release 1.6 left it, at 833 ps: synthesis at medium effort, the tile's power weight
       0.1, the correlation flattened
     - +17.0 / +3.4 ps
     - +20.6 / +6.4 ps
   * - a1
     - the correlation's boundary kept in synthesis (the ECO notes' proposal), and each scan chain with
       its north strip registers first
     - +17.0 / +3.4 ps
     - +3.9 / +6.6 ps
   * - a1 with high effort
     - the top synthesized at high effort, on a1's tile
     - 
     - +28.4 / +6.4 ps
   * - a2
     - the tile synthesized at high effort with power weight 0.05, because a1's tile started at 65.3% of
       its outline (R55); the tile's hold budgets derived from a1's routed top (R60); the top at high
       effort on the new tile
     - +18.4 / +3.7 ps
     - +18.2 / +6.3 ps
   * - a2 with the correlation flat
     - a2 with the boundary taken away again, for its cost
     - 
     - +24.3 / +7.3 ps

The sign-off's own slack check on a1's top read +3.96 ps of setup and +2.45 ps of hold at 833 ps
(``signoff run --only slack``); its worst setup path ran from tile (2,7)'s ``grd_cr[0]`` into the
gradient tree, and its worst hold path from ``scan_in[14]`` at SS.

Correlation's boundary
~~~~~~~~~~~~~~~~~~~~~~

Keeping the correlation as a module of its own cost 16.7 ps of routed setup at medium effort (a0 against
a1) and 6.1 ps at high effort (a2 against a2 flat). The top keeps it, since a2 meets 833 ps with +18.2 ps.
At placement the kept boundary reads worse in the correlation (a1 -168.9 ps against a0 -114.0 ps), and
the repairs after the tree recover it; a1's worst routed path moved to the gradient tree. High effort
gave the top 24.5 ps on a1's tile, which more than pays for the boundary.

Tile synthesis and its starting utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's netlist at 833 ps started at 65.3% of its fixed outline, outside the floorplan check's 62% and
1.5 points (R55). We measured the synthesized area of the choices that bear on it:

.. list-table::
   :header-rows: 1

   * - Synthesis of the tile
     - Area
     - Start
   * - 909 ps, medium effort, weight 0.1 (release 1.6)
     - 1,447.1 um2
     - 63.0%
   * - 833 ps, medium effort, weight 0.1
     - 1,501.3 um2
     - 65.3%, fails
   * - 833 ps, high effort, weight 0.1
     - 1,463.9 um2
     - about 63.7%, fails
   * - the same with eight seeds, the best kept
     - 1,463.5 um2
     - about 63.7%
   * - the same against 850 ps and 870 ps
     - 1,497.4 and 1,476.8 um2
     - no gain: the draw moves area by some 2% either way
   * - 833 ps, high effort, weight 0.05
     - 1,450.0 um2
     - 63.2%, passes

The lower weight was measured on the routed tile before it was taken: 8.98 mW at 1.2 GHz against
9.01 mW for a1's tile, with setup +17.9 ps. The weight of 0.07 was meant as a second point, but the
build system kept the netlist of 0.05, since a changed setting on the command line does not remake its
target, so it was not measured.

Tile's hold budgets
~~~~~~~~~~~~~~~~~~~

The hold budgets come from a1's routed top by the rule of the plan's section "Hold", one set for both
clocks (R60). a2's tile was built against them, and ``make edge-budgets`` on a2's top passes at both
clocks, the least headroom 12.0 ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.6 budget
     - Earliest on a1
     - Budget
     - Earliest on a2
   * - inputs
     - 15 ps
     - 29.4 ps
     - 10 ps
     - 34.4 ps
   * - symbols
     - -50 ps
     - -27.6 ps
     - -45 ps
     - -27.8 ps
   * - gradients
     - -30 ps
     - -5.3 ps
     - -25 ps
     - -13.0 ps
   * - ``scan_out``
     - -20 ps
     - -2.5 ps
     - -20 ps
     - -3.2 ps

The gradients' figure moved by 7.7 ps between the two tops, within the 15 ps margin. The tighter input
budget costs the tile hold delay on its inputs: hold repair inserted 118 cells (against 57 in release
1.5, limit 462), and 131 of its 250 input port buffers became delay cells.

a2 in figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - worst setup at placement, ideal clocks
     - -11.9 ps (gradient)
     - -126.8 ps (correlation), -26.2 ps (gradient tree)
   * - routed setup / hold
     - +18.4 / +3.7 ps
     - +18.2 / +6.3 ps
   * - placed cells, spares included
     - 11,482 (160 spares)
     - 43,878 (680 spares)
   * - SLVT of the routed cells
     - 9.1%
     - 12.1%, all in the correlation (24.6% of its 18,005 cells) and in repair cells
   * - setup with every SLVT cell in its LVT twin
     - 
     - -128.3 ps, so SLVT buys 146.5 ps
   * - update loop: into / through the accumulators, the flag
     - 
     - +28.1 / +63.7 ps, +267.2 ps
   * - longest scan link
     - 
     - 103.8 um, from a chain's last north strip register; ``make scan-links`` passes

The SLVT share at placement read 15.7% in the tile and 24.0% at the top (16.5% and 25.2% at the
stitched placement, by the floorplan check); the recovery stage gives the
slack beyond its margin back to LVT, so the routed shares are lower. ``make slvt-value`` on a1's top read
24.8% of its cells in SLVT, 51.8% of the correlation's, and 138.2 ps bought.

Not checked here
----------------

- The 0.07 power weight, as above.
- The flat correlation at high effort was routed on a2's tile only, for its cost; it was not signed off.
