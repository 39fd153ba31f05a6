Release 1.3 with the power-weighted tile: sign-off and power by class
======================================================================

Cause
-----

Release 1.3's first sign-off (run ``release_1_3``) met two of its three targets and missed the power
target of 161 mW at 162.7 mW. This run signs off the layouts that follow from runs ``synthesis_power``
(the tile's synthesis weighs the workload's power, at 0.1% of area for 1% of power) and
``tile_hold_budgets`` (the tile's hold budgets from the routed top), with the top rebuilt on the new
tile's views and its flow otherwise unchanged.

Runs
----

Both levels were rebuilt with ``make LEVEL=... final gds views``: the tile in 47 s and the top in
5 min 24 s, at the flow's thread counts. The sign-off ran on them in this order, one run at a time:

::

    signoff run signoff/mimo_tile.toml --record
    SIGNOFF PASS mimo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff run signoff/mimo_tile.toml
    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/satinwood_mimo.toml --record   (15 min 0 s)
    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff run signoff/satinwood_mimo.toml --release  (13 min 27 s)
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/mimo_tile.toml --release       (3 min 58 s)
    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's power goal passes, so its row in ``tb/pending`` was taken out: the sign-off fails a pending
row under which nothing fails. The figures of the record runs::

    mimo_tile: synth_cells=10453 die_area_um2=2547.4 cell_area_um2=1618.9 wire_length_um=48216
      power_mw=8.0119 period_ns=0.909 setup_slack_ns=0.019788 hold_slack_ns=0.005794
    satinwood_mimo: bench_symbols_per_cycle=16 bench_latency_cycles=8 bench_loop_cycles=17
      die_area_um2=86608 cell_area_um2=6257 wire_length_um=7.0499e+05 power_mw=149.88
      setup_slack_ns=0.033812 hold_slack_ns=0.007304

The project's own checks on the same layouts: ``make LEVEL=mimo_tile floorplan-check scan-shift
gating-check gating-routed`` and ``make tile-landings-check`` passed; ``make LEVEL=satinwood_mimo
floorplan-check scan-shift gating-check gating-routed flat-timing clock-report edge-budgets`` passed
after the scan tracer learnt the kit's clock inverters (it first stopped at chain 18's ``scan_out``
driver, which repair had made a ``CKINVDCx16``). ``make handoff`` wrote both levels, and
``make LEVEL=mimo_tile handoff-read`` read the tile's folder with the sign-off's setup and hold.
``make LEVEL=satinwood_mimo handoff-read`` read the top's folder with the sign-off's figures and
failed its own check across the tiles' edges on 36 figures (run ``edge_agreement``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3, first sign-off
     - This run
     - Target
   * - power, all 16 tiles in the top
     - 175.5 mW
     - 162.7 mW
     - 149.9 mW (-14.6%)
     - at most 161 mW
   * - power of a tile
     - 9.334 mW
     - 8.794 mW
     - 8.012 mW (-14.2%)
     - 
   * - power of the top's own cells
     - 26.19 mW
     - 22.01 mW
     - 21.69 mW (-17.2%)
     - 
   * - tile's hold-repair cells
     - 924
     - 197
     - 31, and 167 port buffers made delay cells
     - at most 462
   * - top's own placed cells
     - 53,010
     - 40,180
     - 39,586
     - at most 46,000
   * - setup at SS, tile and top
     - 
     - +19.1, +19.0 ps
     - +19.8, +33.8 ps
     - at least 0
   * - hold at FF, tile and top
     - 
     - +4.3, +4.5 ps
     - +5.8, +7.3 ps
     - at least 0
   * - flat timing, SS setup and FF hold, the sign-off's extraction
     - 
     - +19.0, +4.5 ps
     - +19.8, +6.3 ps
     - at least 0
   * - IR drop, tile and top
     - 0.44%, 1.38%
     - 0.48%, 1.29%
     - 0.44%, 1.18%
     - 1.0%, 2.0%
   * - SLVT share at placement, tile and top
     - 
     - 19.9%, 19.9%
     - 9.4%, 19.9%
     - at most 28%
   * - the tile's start in its outline
     - 61.5%
     - 61.5%
     - 63.0%
     - 62%, held to 1.5 points
   * - mutants, tile and top
     - 
     - 29/30 and 11/11, 28/30 and 17/20
     - 29/30 and 11/11, 28/30 and 17/20
     - 26/30, 14/20
   * - placed cells in all
     - 240,498
     - 216,964
     - 219,506
     - about 416,000

The top's sign-off survivors are 2, 10, 108, 109 and 110 as before, and the tile's is 4; the project's
own checks settle them as the README lists.

.. list-table:: Tile, the sign-off's power by class in mW (``scripts/power_breakdown.py``)
   :header-rows: 1

   * - Class
     - Release 1.3, first
     - This run
     - Cells, this run
   * - flip-flops
     - 3.204
     - 3.110
     - 1,336
   * - clock gates
     - 0.121
     - 0.093
     - 9
   * - clock-tree buffers
     - 0.841
     - 0.870
     - 88
   * - hold repair
     - 0.018
     - 0.002
     - 31
   * - setup repair and the placement's own repair
     - 0.442
     - 0.435
     - 444
   * - port buffers and electrical repair
     - 0.189
     - 0.177
     - 399
   * - logic of the filter
     - 1.733
     - 1.025
     - 3,856
   * - logic of the gradient
     - 1.700
     - 1.749
     - 3,848
   * - logic of the error and the rest
     - 0.546
     - 0.551
     - 1,234
   * - total
     - 8.794
     - 8.012
     - 

.. list-table:: Top's own cells, the sign-off's power by class in mW
   :header-rows: 1

   * - Class
     - Release 1.3, first
     - This run
     - Cells, this run
   * - flip-flops
     - 8.473
     - 8.316
     - 7,315
   * - clock gates
     - 0.344
     - 0.302
     - 56
   * - clock-tree buffers
     - 3.531
     - 3.843
     - 759
   * - hold repair
     - 0.172
     - 0.214
     - 1,093
   * - setup repair and the placement's own repair
     - 1.195
     - 0.242
     - 1,312
   * - port buffers and electrical repair
     - 2.213
     - 2.526
     - 2,896
   * - logic of the correlation
     - 3.303
     - 3.437
     - 13,965
   * - logic of the gradient tree
     - 1.301
     - 1.294
     - 5,041
   * - other logic
     - 1.481
     - 1.521
     - 7,149
   * - total
     - 22.012
     - 21.694
     - 

What the tables show
--------------------

- The tile's gain is the filter's logic: 0.71 mW of the tile's 0.78 mW. The registers drew 0.09 mW less
  with the new netlist, and the rest moved by a few hundredths.
- The top's own cells moved by 0.32 mW with the new tile's views. Its tree has 141 more buffers
  (759 against 618) and draws 0.31 mW more; its setup repair took 908 fewer cells. The top's flow and
  settings did not change.
- The SLVT share of the tile at placement fell from 19.9% to 9.4%: the weighted synthesis took fewer
  SLVT cells. We did not trace which of its choices did so.

What was not checked
--------------------

- Glitch power, which neither the flow nor the sign-off counts.
- The top's tiles under the top's own workload: each tile counts with its own bench's workload, as in
  release 1.2.
