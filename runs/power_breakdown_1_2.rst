Power of release 1.2 by class of cell
=====================================

Cause
-----

Release 1.2 draws 175.5 mW at TT on the bench's workload, by the sign-off's gate-level run of the final
netlists: 9.334 mW in each of the 16 tiles and 26.19 mW in the top's own cells. Leakage is under 1%. To
cut power and cells we must judge each layout idea at global route, with the flow's own figures, and
know where the power and the added cells are. We added two steps to the flow for that and ran them on
the release 1.2 layouts.

The flow's own power
--------------------

``make power LEVEL=... POWER_STAGE=...`` writes the stage's netlist and parasitics through
``check-views``, simulates the netlist without cell delays on the bench's ``+test=workload`` run, and
reads the activity in a place-and-route session at TT. The top's tiles run as RTL, as in the sign-off,
since each tile's power comes from its own run. The simulator writes the activity of every signal as
SAIF, from the start of the run to its end, which is the sign-off's window (1385.089 ns in the tile and
2619.738 ns at the top). The session reads the stage's parasitics, estimated from the global routes at
``10_global_route`` and extracted from the wires at ``final``, and writes a per-instance table in the
sign-off's columns. The check fails when the activity annotates less than 95% of the pins, when the
bench does not pass, or when a step can't run. At 4 threads the tile took 40 to 43 s and the top 166
to 168 s, most of it in the simulator's build.

::

    power mimo_tile final at TT: 9.461 mW, internal 5.222, switching 4.212, leakage 0.027
    activity: 48545 of 48545 pins annotated (100.0%, at least 95%), run of 1385.089 ns
    power satinwood_mimo final at TT: 26.721 mW, internal 14.271, switching 12.281, leakage 0.169
    left out: 16 hardened blocks, 0.960 mW on the nets that they drive
    activity: 185758 of 185758 pins annotated (100.0%, at least 95%), run of 2619.738 ns

On the final layouts the flow reads 1.4% more than the sign-off in the tile and 2.0% more in the top's
own cells. Almost all of it is switching power, from the place-and-route tool's own extraction, which
reads 8 to 10% more wire capacitance than the sign-off's extractor (see the README in ``tools/``).
With the sign-off's parasitics in its place (``POWER_SPEF``) the flow comes within 0.2% and 0.3%. The
top's hardened blocks drive 0.96 mW of nets, which the sign-off's table gives as zero. We leave it out
of the top's own cells, since the tile's own run counts a 4 fF load on each output.

.. list-table:: Power at TT in mW
   :header-rows: 1

   * - Level
     - Source
     - Total
     - Internal
     - Switching
     - Leakage
     - Against the sign-off
   * - tile
     - sign-off, final
     - 9.334
     - 5.208
     - 4.099
     - 0.027
     -
   * - tile
     - flow, final
     - 9.461
     - 5.222
     - 4.212
     - 0.027
     - +1.4%
   * - tile
     - flow, final, sign-off parasitics
     - 9.356
     - 5.218
     - 4.111
     - 0.027
     - +0.2%
   * - tile
     - flow, ``10_global_route``
     - 9.285
     - 5.221
     - 4.037
     - 0.027
     - -0.5%
   * - top's own cells
     - sign-off, final
     - 26.193
     - 14.230
     - 11.794
     - 0.169
     -
   * - top's own cells
     - flow, final
     - 26.721
     - 14.271
     - 12.281
     - 0.169
     - +2.0%
   * - top's own cells
     - flow, final, sign-off parasitics
     - 26.279
     - 14.266
     - 11.844
     - 0.169
     - +0.3%
   * - top's own cells
     - flow, ``10_global_route``
     - 25.698
     - 14.270
     - 11.259
     - 0.169
     - -1.9%

With 16 tiles the flow's own figure for the chip is 178.1 mW on the final layouts and 174.3 mW at
global route, against 175.5 mW. At global route the clock nets read low: the tile's clock-tree buffers
0.753 against 0.931 mW on its final layout, and the top's 3.140 against 3.972 mW, and the clock gates
read low with them. Every other class above 0.1 mW reads within 2% of the final layout. Ideas that move
the clock tree should therefore be judged on the routed layout as well.

Breakdown
---------

``scripts/power_breakdown.py`` reads a per-instance table, the layout's netlist, the synthesized netlist,
the cells' LEF and the layout's DEF. ``make power-breakdown`` runs it on the flow's own table of a stage.
It sorts the cells by class:

- flip-flops (``SDF*``, ``DFF*``) and clock gates (``ICG*``),
- clock-tree buffers: ``clkbuf_*``, ``clkload_*`` and every buffer or inverter whose loads are all clock
  pins or other such cells,
- hold repair (``hold*``) and setup repair (``rebuffer*``, ``split*``, ``remap*``),
- electrical repair in timing-driven placement: the ``rebuffer*`` cells that the placed layout
  ``8_detail_place`` already holds,
- electrical repair at ports and limits: ``input*``, ``output*``, ``*_port_buffer*``, ``*_driver*``,
  ``max_length*``, ``load_slew*``, ``wire*``, ``fanout*``,
- logic, by the unit that most of a cell's loads lead to, with the placement script's owner rule (scan
  and clock pins do not count), and
- physical cells (taps, edge cells, fill) and hardened blocks.

A cell added after synthesis whose name matches none of these fails the script. The names were taken
from the stage layouts and logs. The ``rebuffer`` cells first appear in ``5_global_place``, where the
log gives the area that timing-driven placement spent on repair, and those added later come from the
setup repair of the clock tree stage. The ``remap`` cells appear in ``10_global_route``, from the logic
that its setup repair rebuilt (``tools/logs/power.txt``). Of the top's 12,961 ``rebuffer`` cells, 12,673
are the placement's and 288 the setup repair's. The tile's are 232 and 20.

The power columns below come from three tables: the sign-off's own per-instance table of the final
layout, and the flow's own at ``final`` and at ``10_global_route``. Cells and area are those of the final
layout.

.. list-table:: Tile, power by class in mW
   :header-rows: 1

   * - Class
     - Cells
     - Area (um²)
     - Sign-off, final
     - Flow, final
     - Flow, global route
   * - flip-flops
     - 1,336
     - 493.5
     - 3.200
     - 3.224
     - 3.234
   * - clock gates
     - 9
     - 5.1
     - 0.096
     - 0.097
     - 0.064
   * - clock-tree buffers
     - 95
     - 15.1
     - 0.914
     - 0.931
     - 0.753
   * - hold repair
     - 895
     - 73.6
     - 0.261
     - 0.263
     - 0.263
   * - setup repair
     - 20
     - 1.5
     - 0.032
     - 0.033
     - 0.033
   * - electrical repair, timing-driven placement
     - 232
     - 19.2
     - 0.340
     - 0.351
     - 0.352
   * - electrical repair, ports and limits
     - 399
     - 29.6
     - 0.198
     - 0.202
     - 0.201
   * - logic, ``u_gradient``
     - 3,894
     - 433.0
     - 1.879
     - 1.911
     - 1.925
   * - logic, ``u_filter``
     - 3,570
     - 445.8
     - 1.820
     - 1.843
     - 1.850
   * - logic, ``u_error``
     - 1,119
     - 130.3
     - 0.474
     - 0.481
     - 0.483
   * - logic, ``u_control``
     - 20
     - 1.8
     - 0.000
     - 0.000
     - 0.000
   * - logic, no unit (loads at ports only)
     - 129
     - 5.6
     - 0.121
     - 0.127
     - 0.127
   * - physical
     - 28,657
     - 795.7
     - 0
     - 0
     - 0
   * - total
     - 40,375
     - 2,449.9
     - 9.334
     - 9.461
     - 9.285

.. list-table:: Top's own cells, power by class in mW
   :header-rows: 1

   * - Class
     - Cells
     - Area (um²)
     - Sign-off, final
     - Flow, final
     - Flow, global route
   * - flip-flops
     - 7,315
     - 2,702.6
     - 7.813
     - 7.870
     - 7.878
   * - clock gates
     - 56
     - 38.0
     - 0.308
     - 0.311
     - 0.224
   * - clock-tree buffers
     - 796
     - 125.6
     - 3.904
     - 3.972
     - 3.140
   * - hold repair
     - 3,448
     - 288.7
     - 0.752
     - 0.762
     - 0.765
   * - setup repair
     - 1,733
     - 205.2
     - 0.429
     - 0.439
     - 0.432
   * - electrical repair, timing-driven placement
     - 12,673
     - 1,315.0
     - 7.894
     - 8.163
     - 8.035
   * - electrical repair, ports and limits
     - 585
     - 46.2
     - 0.164
     - 0.167
     - 0.169
   * - logic, ``u_correlation``
     - 14,204
     - 1,740.0
     - 3.212
     - 3.273
     - 3.270
   * - logic, ``u_gradient_tree``
     - 5,043
     - 629.2
     - 1.289
     - 1.319
     - 1.332
   * - logic, ``u_tap_accumulators``
     - 2,312
     - 259.3
     - 0.195
     - 0.200
     - 0.200
   * - logic, ``u_input_stage``
     - 484
     - 24.1
     - 0.081
     - 0.085
     - 0.090
   * - logic, ``u_output_stage``
     - 202
     - 9.5
     - 0.035
     - 0.037
     - 0.038
   * - logic, ``u_ring_node``, ``u_tap_broadcast``, ``u_core_config``, ``u_reset_ctrl``, into the tiles
     - 1,016
     - 83.6
     - 0.003
     - 0.003
     - 0.003
   * - logic, no unit (loads at ports or scan inputs only)
     - 3,143
     - 138.0
     - 0.114
     - 0.119
     - 0.120
   * - physical
     - 802,469
     - 23,167.3
     - 0
     - 0
     - 0
   * - total of the own cells
     - 855,479
     - 30,772.3
     - 26.193
     - 26.721
     - 25.698

The 16 hardened tiles (40,758.7 um²) are left out of the top's table. In the flow's own tables they carry
the 0.960 mW (final) and 0.932 mW (global route) on the nets that they drive.

Cells added after synthesis
---------------------------

The counts below are those that ``scripts/power_breakdown.py`` wrote from the sign-off's tables. The flow's own
runs at ``final`` and at ``10_global_route`` gave the same counts, since no cell is added after global
route but fill. Fill cells are left out. The tile's places are the units of the owner rule, and the top's
are the column fences (from the DEF's groups), the spine band between the two rows of tiles, and the rest
of the die. Column 5 holds the correlation.

.. list-table:: Tile, cells added by cause and unit
   :header-rows: 1

   * - Cause
     - tile's own registers
     - ``u_control``
     - ``u_error``
     - ``u_filter``
     - ``u_gradient``
     - no unit
     - Total
   * - clock-tree buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 95
     - 95
   * - hold repair
     - 41
     - 2
     - 0
     - 447
     - 116
     - 289
     - 895
   * - setup repair
     - 0
     - 0
     - 2
     - 7
     - 10
     - 1
     - 20
   * - electrical repair, timing-driven placement
     - 0
     - 0
     - 15
     - 112
     - 63
     - 42
     - 232
   * - electrical repair, ports and limits
     - 22
     - 3
     - 0
     - 224
     - 0
     - 150
     - 399
   * - physical (taps and edges)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 591
     - 591
   * - total
     - 63
     - 5
     - 17
     - 790
     - 189
     - 1,168
     - 2,232

.. list-table:: Top, cells added by cause and place
   :header-rows: 1

   * - Cause
     - Column 0
     - 1
     - 2
     - 3
     - 4
     - 5, correlation
     - 6
     - 7
     - Spine
     - Outside
     - Total
   * - clock-tree buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 781
     - 15
     - 796
   * - hold repair
     - 123
     - 195
     - 19
     - 153
     - 281
     - 913
     - 77
     - 32
     - 1,620
     - 35
     - 3,448
   * - setup repair
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,471
     - 0
     - 0
     - 247
     - 15
     - 1,733
   * - electrical repair, timing-driven placement
     - 32
     - 115
     - 31
     - 187
     - 191
     - 2,097
     - 85
     - 0
     - 9,827
     - 108
     - 12,673
   * - electrical repair, ports and limits
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 465
     - 120
     - 585
   * - physical (taps and edges)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2,320
     - 2,380
     - 4,700
   * - total
     - 155
     - 310
     - 50
     - 340
     - 472
     - 4,481
     - 162
     - 32
     - 15,260
     - 2,673
     - 23,935

Synthesized cells no longer in the layout, removed or rebuilt by the repairs: 71 in the tile and 580 at
the top. The added cells draw 1.745 of the tile's 9.334 mW and 13.143 of the top's 26.193 mW, by the
sign-off's tables. By the unit that their loads lead to:

.. list-table:: Power of the added cells in mW, by cause and unit, sign-off tables
   :header-rows: 1

   * - Level
     - Cause
     - Largest units
     - Total
   * - tile
     - clock-tree buffers
     - no unit 0.914
     - 0.914
   * - tile
     - electrical repair, timing-driven placement
     - ``u_gradient`` 0.213, ``u_filter`` 0.102, ``u_error`` 0.017
     - 0.340
   * - tile
     - hold repair
     - ``u_filter`` 0.114, no unit 0.103, ``u_gradient`` 0.043
     - 0.261
   * - tile
     - electrical repair, ports and limits
     - no unit 0.123, ``u_filter`` 0.075
     - 0.198
   * - top
     - electrical repair, timing-driven placement
     - ``u_gradient_tree`` 2.414, ``u_correlation`` 1.805, ``u_input_stage`` 1.750, no unit 1.115,
       ``u_output_stage`` 0.680
     - 7.894
   * - top
     - clock-tree buffers
     - no unit 3.608, into the tiles 0.297
     - 3.904
   * - top
     - hold repair
     - no unit 0.433, ``u_input_stage`` 0.268, ``u_correlation`` 0.040
     - 0.752
   * - top
     - setup repair
     - ``u_correlation`` 0.276, no unit 0.075, ``u_output_stage`` 0.047
     - 0.429

Cells resized after synthesis
-----------------------------

A flip-flop that the flow swapped for its scan twin counts first as a swap to the twin of the same drive,
and then, if the twin was resized, as larger or smaller than the twin. Every other cell is compared with
its synthesized master. The flow's own runs gave the same table.

.. list-table:: Cells resized after synthesis
   :header-rows: 1

   * - Level
     - Change
     - Cells
     - Flip-flops
     - Clock gates
     - Logic
     - Area before (um²)
     - Area after (um²)
     - Change (um²)
   * - tile
     - scan swap to the twin
     - 1,336
     - 1,336
     - 0
     - 0
     - 390.2
     - 487.6
     - +97.4
   * - tile
     - larger
     - 373
     - 181
     - 9
     - 183
     - 83.3
     - 96.3
     - +13.0
   * - tile
     - smaller
     - 25
     - 11
     - 0
     - 14
     - 5.6
     - 5.1
     - -0.5
   * - tile
     - threshold voltage only
     - 1,958
     - 0
     - 0
     - 1,958
     - 243.3
     - 243.3
     - 0
   * - top
     - scan swap to the twin
     - 7,315
     - 7,315
     - 0
     - 0
     - 2,135.5
     - 2,668.7
     - +533.3
   * - top
     - larger
     - 2,707
     - 1,084
     - 56
     - 1,567
     - 536.6
     - 627.2
     - +90.6
   * - top
     - smaller
     - 238
     - 43
     - 0
     - 195
     - 32.1
     - 27.0
     - -5.1
   * - top
     - threshold voltage only
     - 5,351
     - 0
     - 0
     - 5,351
     - 732.8
     - 732.8
     - 0

What the tables show
--------------------

- The tiles draw 85% of the chip. In the tile the flip-flops (34%) and the filter's and gradient's logic
  (40%) lead, and the clock tree takes 9.8%. The cells added after synthesis draw 19% of the tile's power.
- Half the top's own power goes to cells added after synthesis. The largest share, 7.89 mW or 30%, is
  in the 12,673 buffers (1,315 um²) that timing-driven global placement adds for slew, load and fanout.
  Most stand in the spine and lead to the gradient tree, the correlation and the input stage.
- The top's clock tree draws 3.90 mW (15%) and its flip-flops 7.81 mW (30%).
- The swap to scan flip-flops adds 97.4 um² in the tile and 533.3 um² at the top, and upsizing adds
  13.0 and 90.6 um².

Checks seen to fail
-------------------

Each check was run once on a bad input and failed:

- ``POWER_ACTIVITY_FAULT=tests/cases/power_faults/drop_cells.sed`` takes the synthesized cells out of a
  copy of the tile's activity. The run failed on the bar:
  ``activity: 10397 of 48545 pins annotated (21.4%, at least 95%)`` and ``power: FAIL``. The total it
  printed beside the failure was 31.337 mW, from default activities on the pins left over.
- ``truncated.sed`` cuts the file inside the device's entries. The session stopped on a read error at
  the end of the file, and make failed.
- ``power_breakdown.py`` failed on a copy of the tile's table cut to 5,000 lines ("7310 cells of the
  netlist are not in the power table"), on a copy of the netlist with the hold cells renamed ("no class
  for the added cell fix1000"), and on the top's netlist given with the tile's synthesized netlist.

Not run or not checked
----------------------

- The sign-off was not run. Its figures are read from its report and its per-instance tables of release
  1.2.
- Only the TT corner and the workload run were simulated. Both the sign-off and this flow simulate
  without cell delays, so glitch power is left out of both.
- Our netlist simulation starts every register at random (seed 1), where the sign-off's starts at zero.
  The bench resets the design within its first 8 cycles, and the effect was not measured apart.
- The global-route figures use the stage's own estimate from the routes. No other stage was run.
- The owner rule decides ties by the order in which the netlist lists the loads, which need not be the
  order of the placement script's session. The two were not compared cell by cell.
- The split of the ``rebuffer`` cells between placement and setup repair rests on the placed layout that
  was given (``8_detail_place``). A flow that buffers at another stage needs that stage named instead.
