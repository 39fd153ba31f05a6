Netlist checks of the tile and the top
======================================

Cause
-----

The sign-off run does not trace scan chains, judge the outputs after a reset from an unknown state,
time the top flat with its tiles, or measure clock insertion at the tiles' pins. The project checks
these itself on the final netlists.

Fix
---

Four targets read a level's layout as it stands, through a netlist and parasitics written from it,
and never remake a stage of the flow.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``scan-shift LEVEL=...``
     - Traces every chain in the netlist from its scan input to its scan output and compares length,
       order and polarity with the stitcher's listing. Then shifts a random pattern, 256 bits longer
       than the longest chain, through all chains at once with ``scan_en`` at 1 and both clocks at
       100 MHz, from a random register state, and checks that it leaves each chain exactly after the
       listed length and uninverted.
   * - ``xcheck``
     - Runs the RTL top and the tile's final netlist from an unknown state in the four-state simulator,
       with ``rst_n`` low for 64 ``clk`` cycles and ``ring_rst_n`` for 8 ring cycles. Every control
       output must be 0 or 1 in every cycle from the 4th edge of its clock on, and a ``SNAPSHOT``
       through the ring must read back the reset spike with no unknown bit.
   * - ``flat-timing``
     - Times the top's netlist with the final netlist and extracted parasitics of all 16 tiles, at SS
       and FF in the ``func`` and ``shift`` modes, beside the same top timed against the tile's views.
       It fails on a setup or hold miss, or on a switching net without parasitics.
   * - ``clock-report``
     - Gives the insertion at the top's registers, at each tile's clock pin and inside the tiles, the
       tile's insertion from its views, and the skew between the top's registers and the tile
       registers that they talk to.

The routed tile is ``build/mimo_tile/final.odb``. The top was read from a copy of its layouts taken
after its first route to fill, with the column fences and the 64.8 um spine: ``final.odb`` (the same
file as ``13_fill.odb``) and ``8_detail_place.odb``, with the chain listing of that run.

Before the top's tree is built, its clocks are ideal as in its own runs. Each tile's own tree is
built, so the tile's root buffer then takes a clock of its own, generated from ``clk`` and
propagated through the tile, early by the mean insertion of the tile's registers and with the slew
that the routed top gives at the tiles' pins (26 ps at SS, 18 ps at FF). The top's parasitics are
then estimated from its placement. On the routed top every clock is propagated from its port and the
top's parasitics are extracted with the flow's rules.

Figures
-------

Scan shift, all chains passing in order, length and polarity:

.. list-table::
   :header-rows: 1

   * - Layout
     - Chains
     - Flip-flops per chain
     - Bits shifted
   * - tile, final
     - 1
     - 1,336
     - 1,592
   * - top, placed and final
     - 20
     - 1,336 in chains 0 to 15 through the tiles, 2,306 in 16 to 18, 184 in 19
     - 2,562

Unknown state after reset, RTL top and the tile's final netlist:

.. list-table::
   :header-rows: 1

   * - Output
     - Known from
   * - ``out_vld``, ``scan_out``
     - the 4th ``clk`` edge, as the reset takes effect at the 3rd
   * - ``ring_o_vld``, ``ring_o_cmd``
     - the 1st ring edge
   * - ``out_x``, ``out_y`` (not required while ``out_vld`` is low)
     - the 12th ``clk`` edge
   * - tile ``sym_vld``, ``grd_vld``, ``scan_out``
     - the 1st edge with ``rst`` high
   * - ``TAP_READ[0]`` to ``TAP_READ[7]`` after ``SNAPSHOT``
     - 0, 0x4000, 0x4000, 0, 0, 0, 0, 0, the reset spike

Flat timing, worst slack in ps, ``func`` mode. Into, out of and inside name the worst path between
registers that crosses a tile's edge or stays within a tile.

.. list-table::
   :header-rows: 1

   * - Top
     - Corner
     - View
     - Setup
     - Hold
     - Setup into, out of, inside
     - Hold into, out of, inside
   * - final, extracted
     - SS
     - flat
     - 22.3
     - 20.1
     - 218.4, 50.2, 22.3
     - 70.0, 81.5, 27.6
   * - final, extracted
     - SS
     - views
     - 24.7
     - 20.1
     - 218.7, 49.4
     - 70.9, 81.7
   * - final, extracted
     - FF
     - flat
     - 309.1
     - 9.2
     - 394.4, 337.3, 398.4
     - 31.8, 39.3, 9.9
   * - final, extracted
     - FF
     - views
     - 307.5
     - 9.2
     - 393.0, 341.2
     - 32.4, 39.5
   * - placed, estimated
     - SS
     - flat
     - 22.3
     - 21.1
     - 223.6, 104.2, 22.3
     - 123.3, 116.8, 27.6
   * - placed, estimated
     - SS
     - views
     - 32.4
     - 21.1
     - 235.8, 113.2
     - 132.5, 128.9
   * - placed, estimated
     - FF
     - flat
     - 290.0
     - 5.1
     - 391.5, 290.0, 398.4
     - 58.2, 57.5, 9.9
   * - placed, estimated
     - FF
     - views
     - 295.9
     - 5.1
     - 399.7, 295.9
     - 64.4, 65.7

The ``shift`` mode meets both checks, with hold within 0.1 ps of ``func`` and over 5 ns of setup
slack at both corners. No endpoint fails in any corner or mode.

Clock insertion and skew on the final top, in ps. Arrivals are midway between the early and the late
edge. The skew is the capturing register's arrival less the launching register's, over the worst 200
register paths into and out of each tile, once midway and once as the check takes it, at the early
and the late edge with the 5% derates and no credit for the common clock path.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` at the top's 6,918 registers
     - 353.7 to 373.3, mean 365.7
     - 207.5 to 219.9, mean 214.2
   * - ``ring_clk`` at the top's 184 registers
     - 143.1 to 152.6, mean 146.1
     - 79.9 to 85.1, mean 82.4
   * - ``clk`` at the 16 tiles' clock pins
     - 222.1 to 235.7
     - 131.3 to 137.4
   * - inside the tiles, from the pin
     - 126.7 to 140.2, mean 133.8
     - 71.7 to 82.1, mean 77.6
   * - tile view, clock tree path over its slews
     - 116.7 to 208.5
     - 67.9 to 127.9
   * - skew top to tile, midway
     - -16.5 to 10.7
     - -9.5 to 4.7
   * - skew tile to top, midway
     - -13.9 to 18.3
     - -6.2 to 8.2
   * - skew as the setup check takes it
     - -66.0 to -31.3
     - -37.6 to -20.4
   * - skew as the hold check takes it
     - 31.8 to 67.9
     - 20.1 to 37.6

The top's tree clocks the tiles' pins 138 ps (SS) and 79 ps (FF) before its own registers on
average, against 134 and 78 ps inside the tiles, so the tiles' registers centre within 4 ps (SS) and
2 ps (FF) of the top's.

Findings
--------

On the final top, flat timing agrees with the top's run on the tile's views within 4 ps across the
tiles' edges, and the worst flat setup path (22.3 ps at SS) lies inside a tile, as in the tile's own
run. Hold inside a tile is 9.9 ps at FF flat, as in the tile's routed run.

Before the top's tree was built, the edges read 6 to 12 ps worse flat than on the views, at both
corners, for setup and hold alike.
The views fold each tile's tree into its arcs, while flat timing applies the derates to the tile's
134 ps of insertion on one side of each path with no common clock path to credit.

Timed in the ``func`` mode, the scan inputs still time into ``SI`` and paths from ``scan_in[19]``
reach the ring's registers, because the kit's scan flip-flop times ``SI`` whatever ``SE`` holds.

Checks seen to fail
-------------------

Each check was run once on a spoiled input from ``tests/cases`` and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Spoiled input
     - Result
   * - ``scan-shift``, tile
     - ``scan_faults/inverted_out.sed``: the port driver becomes an inverter
     - trace: the port sees the complement; simulation: every bit inverted at 1,336
   * - ``scan-shift``, tile
     - ``scan_faults/short_listing.sed``: the listing loses its last flip-flop
     - trace: 1,336 in the netlist, 1,335 listed; simulation: the pattern emerges after 1,336
   * - ``scan-shift``, tile
     - ``scan_faults/flipped_polarity.sed``: one listed polarity is wrong
     - trace: flip-flop 1 holds the complement, not as listed
   * - ``scan-shift``, top
     - ``scan_faults/inverted_out.sed`` on chain 19 of the final top
     - trace and simulation fail on chain 19 only
   * - ``xcheck``
     - ``xcheck_faults/out_vld_no_reset.patch``: the output valid chain loses its reset
     - ``out_vld`` unknown at ``clk`` edges 4 to 7
   * - ``xcheck``
     - ``xcheck_faults/tile_reset_unknown.sed``: the tile's reset arrives unknown
     - ``sym_vld`` and ``grd_vld`` unknown at edges 1 to 3
   * - ``flat-timing``
     - ``flat_faults/one_net.spef`` as the tiles' parasitics
     - at least 1,000 switching nets without parasitics, where the count stops
   * - ``flat-timing``, ``clock-report``
     - a missing session report, a report without one tile, a Liberty file without a clock tree path
     - each stops with a failure naming what is missing

Not checked
-----------

The scan shift runs without delays, so it does not show hold races in the chains, which only the
``shift`` mode's timing covers. It shifts but does not capture. The unknown-state check runs the top
as RTL, not as its netlist, and drives no vector or ring word until both resets have ended. The
placed top's flat figures rest on the assumed insertion and slew at the tiles' pins. The skew covers
the worst 200 register paths into and out of each tile at each check, not every pair.

Final layouts
-------------

The checks ran again on the layouts that passed sign-off (runs ``signoff_tile`` and ``signoff_top``),
after the top's last rebuild.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets, tile and top
     - pass; SLVT 21.5% of the tile's cells and 14.2% of the top's own; starting utilization 61.3%
   * - scan shift
     - pass; the tile's chain of 1,336 and the top's 20 chains, in order, length and polarity
   * - unknown state after reset
     - pass; control outputs known from the 4th ``clk`` edge and the 1st ring edge, the reset spike read
       back with no unknown bit
   * - flat timing, SS func
     - setup +21.8 ps flat, +35.1 ps on the tile's views; hold +17.1 ps on both
   * - flat timing, FF func
     - setup +300.0 ps flat, +295.5 ps on the views; hold +9.0 ps on both
   * - flat timing, shift
     - setup +5,334 ps at SS, hold +9.0 ps at FF, equal on both

Flat timing reads setup 13 ps worse than the views at SS. The views fold each tile's clock tree into
their arcs, while flat timing applies the 5% derates to the tile's insertion of about 132 ps with no
shared path to credit. The worst flat setup path runs from a top register into a tile.

Clock insertion on the final top, extracted:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - 6,918 top ``clk`` registers
     - 335 to 362 ps, mean 349
     - 200 to 215 ps, mean 208
   * - 16 tile clock pins
     - 204 to 221 ps
     - 125 to 135 ps
   * - inside the tiles, from the pin
     - 126 to 138 ps, mean 132
     - 71 to 82 ps, mean 77
   * - 184 ``ring_clk`` registers
     - 177 to 188 ps
     - 104 to 110 ps

Skew from arrivals midway between early and late edges, over the register paths between the top and
the tiles: -19.7 to +16.2 ps at SS and -10.7 to +12.5 ps at FF.

Final layouts
-------------

The checks ran again on the final layouts of both levels (runs ``signoff_tile`` and ``signoff_top``),
with the wider tile, the 62.64 um spine and the balanced chains. Each passed.

::

    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    floorplan check satinwood_mimo: PASS
    PASS flat timing: setup and hold met flat at every corner and mode

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - scan chains of the top
     - 1,501 flip-flops in chains 0 to 15 (165 of the top's, then the tile's 1,336), 1,497 in 16 to
       18, 184 in 19; the longest ``clk`` chain 0.04% above the mean of 1,500.4
   * - flat timing, SS ``func``
     - setup +8.1 ps flat (inside tile (2, 2), the tile's own path in the flow's extraction), +36.4 ps
       on the views; hold +22.9 ps
   * - flat timing, FF ``func``
     - hold +9.6 ps flat, +9.7 ps on the views
   * - clock insertion at SS
     - top registers 352 to 387 ps, tile pins 229 to 243 ps, inside the tiles 123 to 135 ps
   * - skew, top to tile registers, midway
     - -24.3 to +21.3 ps at SS, -19.5 to +15.5 ps at FF
   * - unknown state after reset
     - control outputs known from the 1st ``clk`` edge, ``out_x`` and ``out_y`` from the 12th

The flat check reads the flow's extraction, which gives 8.5 to 10% more wire capacitance than the
sign-off's, so its tile paths read worse than the tile's own sign-off (+20.9 ps).
