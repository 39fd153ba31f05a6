Spare cells of release 1.5
==========================

Release 1.5 places spare groups at both levels after global placement (plan, section "Spare cells"),
and ``make check-spares`` holds the routed layouts to the spare targets. This record covers the
insertion's development, its result on the routed layouts of both levels, and the check's bad inputs.

Insertion
---------

The first insertion put each group's three runs in the rows nearest to its anchor by height alone, and
measured coverage to the anchor. At the top a grid point in the north row of tiles then placed its
group in the west side strip, 200 um away, since only the strips have rows at that height, and the
routed top failed the check: a port buffer in the north strip lay 64.7 um from its nearest group, 866
cells beyond 50 um. Each run now takes the free room nearest to the anchor by Manhattan distance, and
coverage counts the distance to a placed group's farthest spare, as the check does.

With that, an allowance of 6 um at the top still left one port buffer 50.4 um from its group. The tree
and the repairs after it had moved that buffer from (339.0, 204.4) to (353.2, 196.6), 22 um. The top
now keeps 10 um of its 50 um for such moves. The tile's 5 um left its worst cell at 21.9 um of 30.

The tile's spare clock gates also failed the project's clock gating check on the routed netlist, which
bound them as gates of the design with no clock domain. The check now counts a gate named ``spare_``
apart and fails it if it sees any clock edge (``make gating-routed``, with
``GATING_FAULT=tests/cases/gating_faults/spare_gate_clocked.sed`` failing as it must).

::

    SPARE GRID 2 x 3 points, pitch 19.224 x 21.600 um, reach 25.0 um                  (tile)
    SPARES 8 groups (grid 6, coverage 0, control 2), 160 cells, 21.1 um2, 1.32% of 1599.4 um2 of own cells
    SPARE GRID 11 x 5 points, pitch 38.340 x 41.040 um, reach 40.0 um                 (top)
    SPARES 14 grid points pruned
    SPARES 33 groups (grid 29, coverage 0, control 4), 660 cells, 87.1 um2, 1.49% of 5858.2 um2 of own cells

The share at insertion counts the cells of that stage. The tree, hold repair and recovery change the
own cell area after it, so the routed share differs.

Check on the routed layouts
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Target
   * - groups, all complete
     - 8 (6 grid, 2 control)
     - 33 (29 grid, 4 control)
     - 
   * - spare cells and ties
     - 152 and 8
     - 627 and 33
     - 
   * - spare area, share of own cell area
     - 21.11 um\ :sup:`2`, 1.31% of 1,611.80
     - 87.09 um\ :sup:`2`, 1.38% of 6,320.71
     - 1% to 2%
   * - worst own cell, distance to its nearest complete group
     - ``input605``, 21.87 um
     - ``clkbuf_leaf_0_clk``, 41.28 um
     - 30 um, 50 um
   * - mean distance to the nearest complete group
     - 10.90 um
     - 20.46 um
     - 
   * - utilization of the rows, without and with spares
     - 66.49%, 67.36% of 2,449.9 um\ :sup:`2`
     - 20.99%, 21.27% of 30,772.3 um\ :sup:`2`
     - 
   * - spare inputs tied within their group, outputs open
     - 424 of 424, 152 of 152
     - 1,749 of 1,749, 627 of 627
     - all

Every spare is at its listed place with its listed cell and orientation, in LVT. The top's own cells
include its port buffers, clock buffers and hold cells, and exclude taps and fill.

Bad inputs
----------

``make check-spares-faults`` spoils a copy of each routed DEF five ways, and each must fail for its own
reason. At both levels:

::

    moved_spare: fails on moved
    removed_spare: fails on missing
    output_on_logic: fails on output
    input_off_tie: fails on input
    far_cell: fails on distance

A truncated DEF, a DEF without its end, and listings with a garbage line, too few fields, a bad number,
no groups or a duplicate group each failed as a parse problem while the check was written, on copies of
release 1.4's DEFs with synthetic groups. Those runs are not repeated by make.

Not checked: the legality of the spares' placement (the sign-off's placement check covers it), the
distance from a group to its listed anchor, and ties that drive nothing.
