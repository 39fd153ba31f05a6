Power-weighted synthesis
========================

Cause
-----

Release 1.3 missed its power target of 161 mW by 1.7 mW (run ``power_breakdown_1_3``). The tiles
draw 86% of the total, and in each tile the filter's and the gradient's logic draws 39%. The attempts of
that release all worked on the layout: hold at its cause, recovery, the top without crosstalk buffering,
density, workload pricing in placement, and the clock trees. None changed the netlist that synthesis
builds. Synthesis until then weighed only timing and area, and its gates switch on the workload as often
as the data does.

Synthesis can read the workload's activity at the ports and weigh power against area: a weight of w
makes 1% of power worth w% of area. Its clock gating stays off under the register policy that keeps
every register, so the registers and clock gates stay those of the RTL.

Runs
----

Each trial synthesized the level with the workload's port dump of the bench (the file that placement
already prices, ``workload_ports.vcd``) and the weight given, at the release 1.3 settings otherwise,
then ran the layout to global route in a folder of its own at 4 threads and ``make power`` at
``POWER_STAGE=10_global_route``. The baseline is release 1.3's own layout at global route. Power is the
flow's own at TT on the workload, which lay within 2% of the sign-off's at release 1.3.

.. list-table:: Tile at global route
   :header-rows: 1

   * - Weight
     - Cells at synthesis
     - Cells placed
     - Area (um2)
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - none (release 1.3)
     - 10,148
     - 11,049
     - 1,600.8
     - 14.9
     - 4.1
     - 8.818
   * - 0.1
     - 10,453
     - 11,243
     - 1,622.8
     - 16.9
     - 4.2
     - 8.015
   * - 0.25
     - 10,624
     - 11,357
     - 1,638.9
     - 15.1
     - 5.0
     - 8.008
   * - 1
     - 10,893
     - 11,847
     - 1,669.7
     - 27.7
     - 5.3
     - 7.977
   * - 5
     - 11,410
     - 12,269
     - 1,704.3
     - 15.7
     - 5.0
     - 7.832
   * - 20
     - 11,962
     - 12,791
     - 1,751.5
     - 21.3
     - 4.8
     - 7.918

.. list-table:: Tile at global route by class, mW (``make power-breakdown``)
   :header-rows: 1

   * - Class
     - No weight
     - Weight 5
   * - flip-flops
     - 3.246
     - 3.134
   * - clock-tree buffers and gates
     - 0.793
     - 0.789
   * - hold, setup and electrical repair
     - 0.670
     - 0.653
   * - logic of the filter
     - 1.786
     - 0.943
   * - logic of the gradient
     - 1.760
     - 1.777
   * - logic of the error and the rest
     - 0.561
     - 0.536
   * - total
     - 8.818
     - 7.832

The filter's logic draws half as much at a weight of 5, with 650 more cells. Its products take a
sample that changes on most cycles and a tap that changes only at an update, and the weighted build
arranges them by what moves. The gradient, whose products take two moving operands, did not change.

At the top, the same weight of 5 gave 36,713 cells at synthesis against 34,355 and 41,769 placed
against 41,483. The top's own cells drew 21.99 mW at global route against 21.53 mW without the weight:
its combinational logic was unchanged (9.85 against 9.89 mW) and its clock tree came out larger. The
top's power lies in its wires and its tree, which synthesis does not see.

The tile's netlist at a weight of 5 was proved equal to the RTL with the project's equivalence run
(``make equiv``): equivalent, exit 0. The sign-off's equivalence checks judge the one at 0.1.

A first choice of 5 failed the floorplan check
----------------------------------------------

The tile was first rebuilt in full with a weight of 5. Its sign-off passed, but the project's floorplan
check failed:

::

    starting_utilization 0.6634
    FAIL utilization: starts at 66.3%, the specification's start is 62%

The requirements start the tiles at 62%, the outline is fixed, and the die-area goal of 2,556 um2
leaves it no room, so the netlist must stay within the check's 1.5 points of 62%: 1,458 um2 of area at
synthesis against 1,409 um2 without a weight. Synthesis at lower weights gave:

.. list-table:: Tile at synthesis and its start in the fixed outline
   :header-rows: 1

   * - Weight
     - Area at synthesis (um2)
     - Start
     - Power at global route (mW)
   * - none
     - 1,409.1
     - 61.5%
     - 8.818
   * - 0.1
     - 1,447.1
     - 63.0%
     - 8.015
   * - 0.25
     - 1,464.7
     - 63.8% (by area)
     - 8.008
   * - 0.5
     - 1,468.9
     - 63.9% (by area)
     - not run
   * - 5
     - 1,527.9
     - 66.3%
     - 7.832

Decision
--------

The tile is synthesized with a weight of 0.1, the largest tried that keeps the start within the check.
It keeps 9.1% of the 11.2% that a weight of 5 gained. The top stays without a weight. The level
settings carry the weight (``SYNTH_POWER_WEIGHT``), synthesis reads the same port dump as placement,
and the netlist is made again when the settings change.

Costs: 2.7% more area at synthesis and 1.4% more cells placed in the same outline (the routed layouts
and their sign-off are in run ``release_1_3_weighted``).

What was not run
----------------

- Weights between 0.1 and 0.25, and weights at the top other than 5.
- The synthesis's own clock gating, which the register policy that keeps every register turns off.
