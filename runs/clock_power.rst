Clock power by tree and by clock gate
=====================================

Cause
-----

The tile has one clock, ``clk``, with 9 clock gates in front of its 1,336 registers. The top has
``clk`` and ``ring_clk``, 56 clock gates, 7,315 registers and the clock pins of the 16 tiles. The
clock trees draw 11% of the tile's power and 18% of the top's own, and the power breakdown gave them as
one class. We wanted to see where in the trees the power goes, and whether a gate or buffer stands so
far from its loads that the wire costs power.

The report
----------

``make clock-power LEVEL=... POWER_STAGE=...`` runs ``scripts/clock_power.py`` on the per-instance table
of ``make power``. It follows each clock port and each clock gate's output through buffers and
inverters to the next clock gates, register clock pins and clock pins of hardened blocks, and writes one
row for each root with:

- its buffers, and how many of them drive a single load,
- its sinks, by kind,
- the internal and switching power of its buffers and of the gate, where the switching power of a cell
  includes its output net,
- the part of that switching power spent on wires, taken in the ratio of each net's wire capacitance
  (from the session's SPEF) to its wire and pin capacitance (pins from the typical timing views),
- the routed length of its clock nets, summed from the wire segments of the DEF,
- the mean distance of the sinks from their centroid, and the distance from the root's output pin to
  that centroid.

A second table ranks the gates and leaf buffers by the distance from their output pin to the centroid
of the pins that they drive. Trunk buffers stand between their branches by design and are not ranked.
Distances are Manhattan, between pin positions taken from the LEF views and the cells' placement.

The script fails when a cell of a tree is not in the power table or has another master there, when a
clock net reaches a pin that is neither a clock pin nor a buffer input, when a clock net has no routed
wires or no parasitics, or when a pin has no shape or no capacitance. The routed length of the tile's
clock nets came out at 2,367 um, against 2,372 um from the database's own wire lengths, read once in
a place-and-route session.

Runs
----

We copied the final layouts of both levels as the flow built them at commit ``ebcbddf`` and ran
``make power POWER_STAGE=final`` at both levels (37 s for the tile and 149 s for the top, at 4 threads),
then ``make clock-power`` (3 s and 10 s). Power is the flow's own at TT on the bench's workload.

::

    power mimo_tile final at TT: 8.915 mW, internal 4.864, switching 4.036, leakage 0.015
    groups in mW: sequential 3.230, combinational 4.710, clock 0.979
    power satinwood_mimo final at TT: 22.420 mW, internal 11.540, switching 10.801, leakage 0.079
    groups in mW: sequential 8.570, combinational 9.910, clock 3.940
    clock_power.rst: 10 roots, 86 buffers 0.857 mW (6 with one load), 9 gates 0.122 mW, 0.180 mW on
      wires, 1345 sinks, 2367 um of wire
    clock_power.rst: 58 roots, 618 buffers 3.591 mW (124 with one load), 56 gates 0.347 mW, 0.857 mW on
      wires, 7387 sinks, 16423 um of wire

The buffers and gates of the report add up to the session's clock group at both levels.

.. list-table:: Clock trees at TT, final layouts
   :header-rows: 1

   * - Level
     - Roots
     - Buffers
     - With one load
     - Buffers (mW)
     - Gates (mW)
     - On wires (mW)
     - Routed wire (um)
     - Wire capacitance (fF)
     - Pin capacitance (fF)
   * - tile
     - 1 port, 9 gates
     - 86
     - 6
     - 0.857
     - 0.122
     - 0.180
     - 2,367
     - 341
     - 819
   * - top
     - 2 ports, 56 gates
     - 618
     - 124
     - 3.591
     - 0.347
     - 0.857
     - 16,423
     - 2,642
     - 4,734

.. list-table:: Tile, clock trees by root
   :header-rows: 1

   * - Root
     - Buffers
     - Sinks
     - Buffers (mW)
     - Gate (mW)
     - Routed wire (um)
     - Root to the sinks' centroid (um)
   * - ``clk``
     - 13
     - 9 gates, 30 registers
     - 0.107
     -
     - 235
     - 43.8
   * - ``gen_stage[4]`` gate
     - 13
     - 336 registers
     - 0.196
     - 0.022
     - 460
     - 2.5
   * - ``gen_stage[3]`` gate
     - 6
     - 96 registers
     - 0.057
     - 0.012
     - 196
     - 8.4
   * - ``u_tap_clock_gate``
     - 9
     - 128 registers
     - 0.075
     - 0.015
     - 197
     - 14.5
   * - the other 6 gates
     - 45
     - 746 registers
     - 0.423
     - 0.073
     - 1,278
     - 1.2 to 2.5

.. list-table:: Top, clock trees by port and by the unit of the gates
   :header-rows: 1

   * - Root
     - Gates
     - Buffers
     - Buffers (mW)
     - Gates (mW)
     - On wires (mW)
     - Routed wire (um)
   * - ``clk`` port
     -
     - 171
     - 1.200
     -
     - 0.269
     - 3,506
   * - ``u_tap_broadcast``
     - 9
     - 97
     - 0.693
     - 0.081
     - 0.148
     - 2,895
   * - ``u_correlation``
     - 11
     - 116
     - 0.607
     - 0.071
     - 0.192
     - 3,811
   * - ``u_input_stage``
     - 10
     - 70
     - 0.411
     - 0.061
     - 0.083
     - 1,623
   * - ``u_gradient_tree``
     - 7
     - 52
     - 0.359
     - 0.059
     - 0.073
     - 1,458
   * - ``u_output_stage``
     - 9
     - 47
     - 0.218
     - 0.060
     - 0.065
     - 1,476
   * - ``u_tap_accumulators``
     - 2
     - 14
     - 0.082
     - 0.010
     - 0.023
     - 778
   * - ``ring_clk`` port, ``u_ring_node`` and ``u_core_config``
     - 8
     - 51
     - 0.021
     - 0.002
     - 0.003
     - 875

Findings
--------

We read the enable of each gated tree from its switching power per fF of net capacitance, against that
of the ungated ``clk`` tree of the same level.

- In the tile every gate is open 99% of the workload's cycles, so the gates save almost nothing there.
  Its tree is lean, with 86 buffers for 1,345 sinks, and only the 6 leaves that each drive one gate have a
  single load (0.040 mW). The gates stand 1.2 to 2.5 um from their sinks' centroid, except the tap gate
  (14.5 um) and ``gen_stage[3]`` (8.4 um), and both lie on the way from their parent leaf to their sinks
  (less than 1 um out of it). No case for a fix.
- At the top 47 gates are open 56% of the cycles. The ring's and the configuration's gates are open
  3% of the cycles or less, the snapshot gate never, and ``ring_clk`` toggles at 9% of the rate of
  ``clk``.
- Wires carry 18% of the tile's clock power and 22% of the top's. The rest is the buffers' internal
  power and the clock pins, mostly of the registers (pins hold 71% and 64% of the clock nets'
  capacitance).
- The top's ``clk`` tree from the port to the gates, tile pins and 52 ungated registers has 171
  buffers for 118 sinks. 106 of them have one load (51 drive one buffer, 55 one gate or tile pin) and
  draw 0.536 of its 1.200 mW. The paths are 6 to 8 buffers deep to the tile pins, 6 to 12 to the gates
  and 11 to 14 to the ungated registers. The tree delays the top's gates and registers so that they
  meet the tiles' registers, which lie behind the tile's own insertion of 123 to 135 ps at SS
  ("Satinwood-MIMO integration notes", section Clocks).
- The top's gates stand up to 54.8 um from their sinks' centroid (``u_output_stage.u_gate_output``,
  ``u_tap_broadcast.u_gate_broadcast`` 48.4 um), but these lie on the way from their parent leaf to their
  sinks. Only 14 gates stand more than 5 um off that way, 191 um in all, which costs at most 15 uW on
  the ``clk`` tree's wires (0.077 uW per um). Moving a gate to its sinks' centroid would move wire from
  the gated side to the ungated one, about 260 um for the seven gates over 25 um from their centroid, or
  some 9 uW more.
- No clock buffer stands inside a column fence, since the fences keep out every cell that is not their
  member. The 128 leaf buffers that drive the correlation's registers in column 5 stand on the fence's
  edges, most on the north and south ones, up to 33 um from their loads. Their nets are 3,315 um long
  against 1,478 um of their loads' half-perimeters, and they stand 1,782 um in all from their loads'
  centroids. At the gated trees' 0.053 uW per um that reach costs at most 0.095 mW, and less where the
  branch above a leaf would have to reach into the fence instead.

.. list-table:: Top, gates and leaf buffers farthest from their loads
   :header-rows: 1

   * - Driver
     - Loads
     - To its loads' centroid (um)
     - Net length (um)
     - Power (mW)
   * - ``u_correlation.u_gate_shift`` gate
     - 4 buffers
     - 39.2
     - 65
     - 0.0076
   * - ``clkbuf_leaf_3__09694_``, column 5
     - 7 registers
     - 32.7
     - 41
     - 0.0050
   * - ``u_correlation.g_delay[7]`` gate
     - 5 buffers
     - 31.9
     - 56
     - 0.0076
   * - ``clkbuf_leaf_14__09689_``, column 5
     - 1 register
     - 31.2
     - 31
     - 0.0031
   * - ``clkbuf_leaf_5__09674_``, column 5
     - 12 registers
     - 30.8
     - 37
     - 0.0072

Trials of the tree builder
--------------------------

To price the balancing we built the top's trees again from its placed layout (``8_detail_place``) in
sessions outside the flow, as ``top_clock_tree.tcl`` builds them but without its repairs, once with the
flow's settings, once with a skew bound of 60 ps in place of ``CTS_MAX_SKEW = 20``, and once with the
tree builder told to ignore the insertion delay of the sinks and behind the gates. We read each result's
power at TT on the final layout's activity, with the parasitics estimated from the placement and the
clocks propagated. The activity misses the cells that later stages add (98% of the pins annotated).
Depth and spread are the tree builder's own figures, the spread taken over every path between two
registers with derates.

.. list-table:: Top, trees built from the placed layout
   :header-rows: 1

   * - Tree
     - Buffers, ``clk`` and ``ring_clk``
     - Path depth of ``clk``
     - Spread of the ``clk`` registers (ps)
     - Clock power (mW)
   * - flow, skew bound 20 ps
     - 575 and 43
     - 6 to 14
     - 73.8
     - 4.00
   * - skew bound 60 ps
     - 615 and 24
     - 5 to 10
     - 84.3
     - 3.77
   * - insertion delays ignored
     - 471 and 21
     - 5 to 9
     - 170.3
     - 3.51

On the flow's tree the builder noted that a bound of about 58 ps would leave it room. Without the
insertion delays the tree saves 0.49 mW but leaves the registers 170 ps apart, which no repair would buy
back. With the bound at 60 ps the whole clock-tree stage (``top_clock_tree.tcl`` with its repairs, run
with ``CTS_MAX_SKEW=60``) gave, against the flow's own stage:

::

    flow      SUMMARY setup 26.4 ps, TNS 0.0 ps, hold 10.0 ps, cells 40085, area 47134.2 um2
    60 ps     SUMMARY setup 24.4 ps, TNS 0.0 ps, hold 7.2 ps, cells 39717, area 47007.7 um2

with 619 hold buffers in place of 988. On the two stages' own power runs the top's own cells drew
20.455 against 20.796 mW (clock 2.880 against 3.080 mW, without clock wires, as below).

Proposals
---------

Not applied to the flow:

- At the top, ``CTS_MAX_SKEW := 60`` in place of 20. We expect about 0.2 mW less in the clock trees
  (5 to 6% of them) and 0.3 mW less in the top's own cells with the fewer hold buffers, for 2 ps of setup
  and 3 ps of hold at the tree stage. Hold then ends at 7.2 ps, under the 10 ps margin that covers
  detailed routing, so the change needs a full run to the routed layout and the sign-off, and the skew
  between the top's and the tiles' registers has to be read again by ``make clock-report``.
- No odb script that moves the clock gates to their sinks' centroids. It would cost power here.
- Letting the tree's leaf buffers into the column 5 fence (adding each leaf whose loads lie in one fence
  to that fence's group after the tree is built, placing it at its loads' centroid and legalizing) saves
  at most 0.095 mW. It is worth a try only with the branch buffers above the leaves moved in as well.
- ``flow/check_views.tcl`` estimates the parasitics of an unrouted stage with the clocks ideal, and the
  estimate then leaves out every clock net: none of the tile's 96 clock nets is in its SPEF at
  ``10_global_route``. With ``set_propagated_clock [all_clocks]`` before the estimate all are, and the
  tile's clock at global route reads 1.020 mW in place of 0.793 mW, against 0.979 mW routed. This
  explains the low clock figures at global route in the record "Power of release 1.2 by class of
  cell". Until it is mended, ``make clock-power`` runs on routed stages only.

Check seen to fail
------------------

A copy of the tile's power table without the line of ``clkbuf_leaf_3__01343_`` failed:

::

    clock_power: FAIL, clkbuf_leaf_3__01343_ (BUFx12_ASAP7_75t_L) of the clock tree of
      u_control.gen_stage[4].u_clock_gate.u_icg is not in the power table

The report also failed, as it should, on the tile's global-route session and on the top's tree-stage
session, whose parasitics have no clock nets (``96 clock nets have no parasitics``).

Not run or not checked
----------------------

- The sign-off was not run. All power is the flow's own at TT on the workload, with the router's
  extraction.
- The trials stop at the clock-tree stage. Their power uses placement estimates and the final layout's
  activity, and nothing after the tree was run, so the savings are not confirmed on a routed layout.
- The tile's tree builder was not tried with other options.
- The wire's share of a driver's power is split by capacitance alone. The slew that a longer wire gives
  also raises the loads' internal power, which is not counted.
- Pin positions take the first rectangle of each pin in the LEF views. The routed length was compared
  with the database in the tile only.
- Other gate sizes were not tried. The 48 ``ICGx8DC`` gates present 6.17 fF at their clock pin against
  2.27 fF for ``ICGx4`` and ``ICGx5``, but they drive their leaves directly, where the smaller gates at
  the top need a root buffer of 6 to 10 uW behind them.
- The enables were derived from the switching power per fF, not read from the activity file.
