Hand-off views read as integration reads them
=============================================

Cause
-----

The hand-off folder held the flow's constraints, which source the sign-off command's helper and count
every port delay from the mean clock arrival that the helper measures in the session. An integrator's
timer has no such helper. The folder's SPEF came from the router's own extraction, which reads 8.5%
more wire capacitance at the top than the sign-off's extraction of the same layout (115.1 against
106.1 pF).

Fix
---

``make handoff`` now extracts each level's SPEF from its routed DEF with OpenROAD's extractor, the
kit's rules and the kit's via resistances. The file equals the sign-off's own, line for line apart from
the date. The kit's rules hold one model, so one SPEF serves SS, TT and FF, as the sign-off's three
identical corner files show.

It then reads the routed layout once for each mode and corner, with the flow's constraints, and
writes ``<level>.<mode>.<corner>.sdc``. Each holds one corner. The helper's lines give way to
``set_propagated_clock [all_clocks]``, and every port delay becomes a number. The timer counts a budget
from the register nearest the mean arrival, at that register's late arrival for ``-max`` and its early
arrival for ``-min``, derates included, with no credit for the shared clock path. A resolved input delay
is the budget plus that arrival, and an output delay the budget less it. The reference registers at
each corner are those that the sign-off picked.

::

    ARRIVAL clk SS mean 351.6 late 377.2 early 326.1 ps at u_gradient_tree.g_half[0].g_tap[4].half_sum[25]$_DFF_P_/CLK
    ARRIVAL ring_clk SS mean 181.6 late 195.3 early 167.8 ps at u_ring_node.ring_o_data[6]$_DFF_P_/CLK
    ARRIVAL clk TT mean 261.4 late 280.4 early 242.4 ps at u_input_stage.g_column[0].column_x[24]$_DFF_P_/CLK
    ARRIVAL ring_clk TT mean 133.3 late 143.1 early 123.5 ps at u_ring_node.config_xfer[34]$_DFF_P_/CLK
    ARRIVAL clk FF mean 210.5 late 224.3 early 196.6 ps at u_input_stage.input_y[160]$_DFF_P_/CLK
    ARRIVAL ring_clk FF mean 106.2 late 113.1 early 99.4 ps at u_ring_node.ring_o_cmd[0]$_DFF_P_/CLK

The tile's means are 142.9, 104.6 and 82.8 ps at SS, TT and FF.

``make handoff-read LEVEL=...`` then reads the folder in a fresh OpenROAD session for each mode at SS
and FF and reports setup and hold. The layouts were those of runs ``signoff_tile`` and ``signoff_top``,
read through links to their files, and nothing upstream was remade:

::

    make LEVEL=mimo_tile handoff -o build/mimo_tile/final.def -o build/mimo_tile/final.gds \
      -o build/mimo_tile/mimo_tile.lef -o build/mimo_tile/mimo_tile_SS.lib \
      -o build/mimo_tile/mimo_tile_TT.lib -o build/mimo_tile/mimo_tile_FF.lib -o build/mimo_tile/views.sdc
    make LEVEL=satinwood_mimo handoff -o ...      # the same files of the top
    make LEVEL=mimo_tile handoff-read
    make LEVEL=satinwood_mimo handoff-read

What was read
-------------

For the top, from ``build/handoff/satinwood_mimo`` only: ``final.v``, ``satinwood_mimo.spef`` and
``satinwood_mimo.<mode>.<corner>.sdc``. From ``build/handoff/mimo_tile``: ``mimo_tile.lef`` and
``mimo_tile_<corner>.lib``. From the kit: the technology and cell LEFs and the corner's LVT and SLVT
Liberty, with the sequential library read through a run-time copy (below). The tile was read in the same
way from its own folder.

Not read: the GDS, the top's own LEF and Liberty, which describe the block to the chip and play no part
in timing it from inside, the TT corner, and the tile's netlist and SPEF, since the tile stands as its
Liberty, as at the sign-off.

Figures
-------

Worst slack in ps, the hand-off read against the sign-off's report:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, read
     - Setup, sign-off
     - Hold, read
     - Hold, sign-off
   * - top
     - func
     - SS
     - 48.611
     - 48.611
     - 18.874
     - 18.873
   * - top
     - func
     - FF
     - 323.326
     - 323.326
     - 8.939
     - 8.939
   * - top
     - shift
     - SS
     - 5,341.115
     - 5,341.115
     - 18.874
     - 18.873
   * - top
     - shift
     - FF
     - 5,621.327
     - 5,621.327
     - 8.939
     - 8.939
   * - tile
     - func
     - SS
     - 27.743
     - 27.743
     - 27.555
     - 27.555
   * - tile
     - func
     - FF
     - 374.715
     - 374.715
     - 9.304
     - 9.304
   * - tile
     - shift
     - SS
     - 5,568.431
     - 5,568.431
     - 27.555
     - 27.555
   * - tile
     - shift
     - FF
     - 5,761.052
     - 5,761.053
     - 9.304
     - 9.304

The worst paths at the ports agree as well, for example at the top in ``func`` at SS:

::

    setup_inputs_ps 220.351 at scan_in[11]
    setup_outputs_ps 157.897 at scan_out[13]
    hold_inputs_ps 18.874 at ring_i_data[26]
    hold_outputs_ps 83.467 at ring_o_addr[11]

against 220.352, 157.896, 18.873 and 83.467 ps in the sign-off's slack list. No endpoint fails in any
session.

Differences and their cause
---------------------------

With the SPEF and the constraints as now handed off, the read differs from the sign-off by at most
0.001 ps, which is rounding. Two readings of the earlier views show what each change gained:

.. list-table::
   :header-rows: 1

   * - Reading
     - Top, SS
     - Top, FF
     - Tile
   * - the router's SPEF in place of the hand-off SPEF, ``func``
     - setup 42.199, hold 16.217
     - setup 322.761, hold 9.015
     - 
   * - the kit's sequential library as shipped, ``shift``
     - hold 33.155
     - hold 11.994
     - hold 32.112 at SS, 11.451 at FF

The router's extraction costs 6.4 ps of setup and 2.7 ps of hold at SS. With the library as shipped,
OpenSTA passes no clock edge through a clock gate whose ``SE`` is held at 1, because the gate's clock
arc carries the condition ``(ENA) + (!ENA * SE)``. In ``shift`` mode it then leaves 2,498 of the tile's
endpoints unconstrained, and the worst hold, which runs into gated registers, reads 2 to 14 ps too well.
The hand-off sessions therefore read a run-time copy of that library without the condition, as the
sign-off does. ``func`` mode is unaffected.

Checks seen to fail
-------------------

- A tile folder whose ``func`` SS constraints were the flow's own file: the read stops, since the file
  defines ``at_mean_arrival`` and so still sources the helper.
- A tile folder whose ``func`` SS constraints lack ``set_propagated_clock``: the read stops on the
  ideal clock ``clk``.
- A tile folder whose SPEF lacks one net that drives a flip-flop: the read stops on one loaded net
  without parasitics.
- The constraint writer on a copy of the tile's ``func`` constraints with one budget given as an
  expression: it stops on the unresolved port delay and writes no file.

Not checked
-----------

The read runs OpenROAD's timer only, so no other timer's reading of the files was seen. TT was
written but not read. The timing views model the ``func`` mode, so a chip that times ``shift`` across the
block's edge from its Liberty sees functional arcs. The resolved delays hold for these layouts only and
must be written again from any new layout.

Final layouts
-------------

``make handoff`` and ``make handoff-read`` ran again on the final layouts of runs ``signoff_tile`` and
``signoff_top``, each level in one call with nothing upstream remade. Every read is within 0.001 ps of
the sign-off's figure:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup func SS
     - Hold func SS
     - Setup func FF
     - Hold func FF
     - Setup shift SS
     - Hold shift FF
   * - top, read
     - 45.396
     - 24.391
     - 322.591
     - 9.075
     - 5,352.941
     - 9.075
   * - top, sign-off
     - 45.396
     - 24.391
     - 322.591
     - 9.074
     - 5,352.941
     - 9.074
   * - tile, read
     - 20.895
     - 25.993
     - 377.582
     - 8.742
     - 5,578.105
     - 8.742
   * - tile, sign-off
     - 20.895
     - 25.993
     - 377.582
     - 8.742
     - 5,578.105
     - 8.742

::

    ARRIVAL clk SS mean 367.6 late 392.9 early 342.4 ps at u_tap_broadcast.g_column[0].column_yy[14]$_DFF_P_/CLK
    ARRIVAL ring_clk SS mean 147.9 late 159.8 early 135.9 ps at u_ring_node.step[4]$_DFF_P_/CLK
    ARRIVAL clk TT mean 271.6 late 291.0 early 252.3 ps at u_gradient_tree.g_pair[2].g_tap[1].cross_sum[14]$_DFF_P_/CLK
    ARRIVAL ring_clk TT mean 108.2 late 116.7 early 99.6 ps at u_ring_node.step[1]$_DFF_P_/CLK
    ARRIVAL clk FF mean 216.9 late 231.3 early 202.6 ps at u_correlation.g_delay[4].delayed[22]$_DFF_P_/CLK
    ARRIVAL ring_clk FF mean 85.6 late 92.2 early 78.9 ps at u_ring_node.modulus[13]$_DFF_P_/CLK

The tile's means are 137.4, 100.5 and 79.6 ps at SS, TT and FF.
