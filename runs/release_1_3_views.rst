Release 1.3: the tile's views on the sign-off's parasitics
=========================================================

Cause
-----

Run ``edge_agreement`` left one condition of release 1.3 open: read on the tile's timing views, the
top lay more than 5 ps from the flat read across the tiles' edges on 36 figures, by up to 8.8 ps at
SS setup (views pessimistic) and 5.1 ps at TT hold (views optimistic). That run put the error in the
views' tables, at the clock pin and between the tables' points. This run found the real cause and
removed it.

Diagnosis
---------

The path from ``u_tile_1_0``'s last scan flip-flop to ``scan_out[0]`` at SS, in ``func``, was timed
three ways, each cell's delay shown with the 5% derate taken out:

- read on the views at the top: the tile's clock pin at 262.0 ps, and the view's arc from it to
  ``scan_out`` 400.3 ps (``report_dcalc``: clock slew 23.6 ps, effective load 8.84 fF);
- flat, with the tile's hand-off netlist and SPEF: from the same clock pin to the tile's output buffer
  about 393.5 ps;
- the tile alone in the router's session that writes the views, with the same clock slew and load:
  400.7 ps. With the same session reading the hand-off SPEF instead: 395.7 ps.

So the view's tables were right for the parasitics they were written on, and the tables' points and
interpolation cost under 0.5 ps. The parasitics were the difference. The views were written after the
router's own extraction (``extract_parasitics -for_timing`` in the router's session), while the
hand-off SPEF, the flat read and the sign-off take OpenROAD's extractor with the kit's rules. On this
path the router's extraction reads 7.47 fF on the flip-flop's output net against 7.28 fF, 6.56 against
6.37 on the next, and 4.89 against 4.73 fF on the clock port: 2 to 3% more capacitance on every net,
and every cell on the path slower by 0.4 to 1.3 ps. The early arcs were slowed alike (369.2 against
364.1 ps on this path), and a clock-to-output that comes too late reads as hold to spare at the top,
which made the views optimistic at TT hold. The derates are not the cause: views written without the
5% derates came out the same, value for value, so the view writer leaves them to the reader.

Change
------

The block's SPEF is now made once, by OpenROAD's extractor in a session of the timer, as the hand-off
folder had it. The views read it instead of extracting with the router, and ``make handoff`` copies
the same file. The rule and its reason stand in the ``Makefile`` under VIEWS.

Read with the top of run ``release_1_3_weighted`` unchanged, the new tile views lay within 2.5 ps of
the flat read on every figure across the tiles' edges (36 over 5 ps before). The tile's layout,
netlist and GDS content did not change; its views' arcs fell by about 1.5%, for example
``scan_out``'s late arc at SS from 369.9 to 364.9 ps at the smallest slew and load.

Rebuild
-------

The top's flow takes the tile's views, so ``make LEVEL=satinwood_mimo final gds views`` rebuilt the
top from its first stage (6 min 37 s). At the routed top the flow read +28.1 ps of setup and +6.3 ps
of hold on the router's extraction. Its own placed cells came to 40,803, 1,217 more than before
(39,586): 83 more clock-tree buffers, 195 more hold cells, and the rest in setup and electrical
repair. We did not trace why faster tile views gave more repair; the limit of 46,000 still holds.

Sign-off
--------

The tile's GDS was streamed again from its unchanged DEF, so the sign-off's levels check asked for a
tile run on the new file first. In order, one run at a time:

::

    signoff run signoff/satinwood_mimo.toml --record   (13 min 51 s)
    SIGNOFF FAIL satinwood_mimo (not signed off): 28 passed; failed: levels
      fail mimo_tile: no run of its own has judged this GDS
    signoff run signoff/mimo_tile.toml --record        (4 min 46 s)
    SIGNOFF FAIL mimo_tile (not signed off): 26 passed; failed: mutants
      error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=random,seed=1.sh: Text file busy
    signoff run signoff/mimo_tile.toml --record        (3 min 48 s)
    SIGNOFF PASS mimo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff run signoff/satinwood_mimo.toml --record   (13 min 43 s)
    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff run signoff/satinwood_mimo.toml --release --out build/signoff/release_satinwood_mimo  (12 min 59 s)
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/mimo_tile.toml --release --out build/signoff/release_mimo_tile            (3 min 34 s)
    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The second tile run's error was the sign-off's mutant harness failing to start its own script ("Text
file busy") while the top's hand-off reads loaded the machine; the same run, repeated alone, passed.
The first top run is not counted: without a tile run on the new GDS its power left out the tiles
(22.264 mW).

The figures of the record runs::

    mimo_tile: synth_cells=10453 die_area_um2=2547.4 cell_area_um2=1618.9 wire_length_um=48216
      power_mw=8.0119 period_ns=0.909 setup_slack_ns=0.019788 hold_slack_ns=0.005794
    satinwood_mimo: bench_symbols_per_cycle=16 bench_latency_cycles=8 bench_loop_cycles=17
      die_area_um2=86608 cell_area_um2=6437.8 wire_length_um=7.1932e+05 power_mw=150.45
      setup_slack_ns=0.033019 hold_slack_ns=0.005174

The project's own checks on the same layouts passed: ``make tile-landings-check``, ``make
LEVEL=satinwood_mimo floorplan-check scan-shift gating-check gating-routed flat-timing clock-report
edge-budgets`` and ``make LEVEL=mimo_tile floorplan-check scan-shift gating-check gating-routed``.
``make handoff`` wrote both levels, and ``make LEVEL=satinwood_mimo handoff-read`` passed its check:

::

    func  SS setup 16 blocks, largest difference 1.6 ps, worst scan segment u_tile_2_5 scan_out 129.7 against 131.1 ps
    func  TT setup 16 blocks, largest difference 1.1 ps, worst scan segment u_tile_2_5 scan_out 249.6 against 250.7 ps
    func  TT hold  16 blocks, largest difference 0.8 ps, worst scan segment u_tile_2_2 scan_in 49.3 against 49.9 ps
    func  FF hold  16 blocks, largest difference 0.6 ps, worst scan segment u_tile_2_2 scan_in 34.8 against 35.3 ps
    shift SS setup 16 blocks, largest difference 1.4 ps, worst scan segment u_tile_2_5 scan_out 5580.7 against 5582.1 ps
    shift TT setup 16 blocks, largest difference 1.1 ps, worst scan segment u_tile_2_5 scan_out 5700.6 against 5701.7 ps
    shift TT hold  16 blocks, largest difference 0.8 ps, worst scan segment u_tile_2_2 scan_in 49.3 against 49.9 ps
    shift FF hold  16 blocks, largest difference 0.6 ps, worst scan segment u_tile_2_2 scan_in 34.8 against 35.3 ps
    PASS edge agreement: the read on the blocks' views is within 5 ps of the flat read across the blocks' edges

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run ``release_1_3_weighted``
     - This run
     - Target
   * - power, all 16 tiles in the top
     - 175.5 mW
     - 149.9 mW
     - 150.5 mW (-14.3%)
     - at most 161 mW
   * - power of a tile
     - 9.334 mW
     - 8.012 mW
     - 8.012 mW
     - 
   * - power of the top's own cells
     - 26.19 mW
     - 21.69 mW
     - 22.26 mW
     - 
   * - tile's hold-repair cells
     - 924
     - 31
     - 31 (the tile is unchanged)
     - at most 462
   * - top's own placed cells
     - 53,010
     - 39,586
     - 40,803
     - at most 46,000
   * - setup at SS, tile and top
     - 
     - +19.8, +33.8 ps
     - +19.8, +33.0 ps
     - at least 0
   * - hold at FF, tile and top
     - 
     - +5.8, +7.3 ps
     - +5.8, +5.2 ps
     - at least 0
   * - flat timing, SS setup and FF hold, the sign-off's extraction
     - 
     - +19.8, +6.3 ps
     - +19.8, +5.2 ps
     - at least 0
   * - flat timing, SS setup and FF hold, the router's extraction
     - 
     - +12.8, +6.5 ps
     - +12.8, +2.9 ps
     - at least 0
   * - views against flat across the tiles' edges
     - within 4.1 ps
     - up to 8.8 ps, 36 figures over 5 ps
     - up to 1.6 ps
     - within 5 ps
   * - the tile's hold budgets at the routed top
     - 
     - at least 16.9 ps above
     - at least 18.8 ps above
     - at or above
   * - IR drop, tile and top
     - 0.44%, 1.38%
     - 0.44%, 1.18%
     - 0.44%, 1.18%
     - 1.0%, 2.0%
   * - SLVT share at placement, top
     - 
     - 19.9%
     - 19.9%
     - at most 28%
   * - mutants, tile and top
     - 
     - 29/30 and 11/11, 28/30 and 17/20
     - 29/30 and 11/11, 28/30 and 17/20
     - 26/30, 14/20
   * - placed cells in all
     - 240,498
     - 219,506
     - 220,723
     - about 416,000

The top's sign-off survivors are 2, 10, 108, 109 and 110 as before, and the tile's is 4.

The top's own cells by class (``make power-breakdown`` on the sign-off's instance power, final layout):
flip-flops 8.386 mW, clock gates 0.298, clock-tree buffers 4.119 (842 cells), hold repair 0.234
(1,288 cells), setup repair 1.296 (2,219), electrical repair, ports and limits 1.977 (2,519), logic
6.0 mW; 22.264 mW in all.

What the figures show
---------------------

- The views now stand within 1.6 ps of flat timing across every tile edge, in both modes at SS, TT
  and FF, so release 1.3 meets its last condition. The limit of 5 ps was not changed.
- The rebuilt top drew 0.57 mW more of its own and took 1,217 more cells, within every target.
- Hold at FF fell from +7.3 to +5.2 ps at the top, on a path from ``scan_in[17]`` into the top's own
  accumulators, which has nothing to do with the tiles.
- The project's own flat check, ``make flat-timing``, extracts with the router, so it now reads its
  flat tiles 15.3 ps below its view-based read at SS setup out of the tiles; it still passes. The
  comparison that counts is the hand-off read above, on the sign-off's parasitics.

What was not checked
--------------------

- Why the router's extraction reads 2 to 3% more capacitance than OpenROAD's extractor; we measured the
  difference and took the sign-off's side.
- Whether the tile's own flow, which repairs on the router's extraction, now keeps more margin than it
  needs; the tile was not rebuilt.
