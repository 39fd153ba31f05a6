Balanced scan chains of the top
===============================

Cause
-----

The top stitched its 6,918 ``clk`` registers into chains 16 to 18, a third each from west to east, while
chains 0 to 15 held one tile each. Every pattern shifts for as long as the longest chain, so the shift
took 2,306 cycles where the 28,294 ``clk`` flip-flops of the block, spread over its 19 ``clk`` chains,
need 1,490. Chains 16 to 18 were 54.9% above the mean.

Fix
---

The stitcher reads the tile's chain listing, counts the top's ``clk`` registers and the tiles, and finds
each tile's chain by tracing its ``scan_in`` back to a port. The tile's pin leaves that net, and the
buffers that global placement had put on it are removed. Each tile chain then gets a segment of the
top's registers ahead of the tile, as many as bring it to the mean (rounded up), and the rest fill
chains 16 to 18 as before. The tiles take turns at the free register nearest to their ``scan_in`` pin, so a segment lies
in the spine next to its tile, 7 to 36 um wide. A buffer, or an inverter after an odd segment, drives the
tile's ``scan_in`` with the true bit. No segment ends on a synchronizer's first stage or on a register
that also feeds its own tile, since the tile's timing view takes its inputs as independent. The first
try, without that rule, ended 11 of the 16 segments on such a register.

The listing now holds all 20 chains, with each tile's flip-flops as ``tile/flip-flop``. The scan shift
compares every chain with it, segment and tile, and shifts each at its listed length. The floorplan
check compares the listed registers and blocks with the chains traced in the layout and fails a chain
more than 10% above the mean of its clock's chains.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chains
     - Before
     - After
   * - 0 to 15
     - 1,336 each, the tile alone
     - 1,490 each, 154 of the top's and 1,336 of the tile
   * - 16
     - 2,306
     - 1,484
   * - 17
     - 2,306
     - 1,485
   * - 18
     - 2,306
     - 1,485
   * - 19 (``ring_clk``)
     - 184
     - 184
   * - longest ``clk`` chain against the mean of 1,489.2
     - 2,306, +54.9%
     - 1,490, +0.05%

Timing at detailed placement
----------------------------

Both layouts were timed by the placement report with the same tile views, slow corner, ideal clocks
and wires estimated from placement. The stage's own log gives no slack, so the cached layout was timed
again rather than read.

.. list-table::
   :header-rows: 1

   * - 8_detail_place
     - Before
     - After
   * - ``func`` setup worst slack, TNS
     - -1.8 ps, -1.8 ps
     - -1.8 ps, -1.8 ps
   * - ``func`` hold worst slack
     - +21.2 ps
     - +21.2 ps
   * - ``shift`` setup, hold worst slack
     - +5,252.2 ps, +21.4 ps
     - +5,252.2 ps, +21.4 ps
   * - top cells without taps, area
     - 44,468, 6,570.5 um\ :sup:`2`
     - 44,457, 6,565.8 um\ :sup:`2`

The one failing path, from ``u_output_stage.g_column[3].column_y[2]`` to ``u_correlation.corr_8[15]``, is
the same in both and has no scan connection on it. The column cuts' track shares are unchanged at 29.7%
to 46.6%.

Checks
------

::

    BALANCE 28294 clk flip-flops on 19 chains, mean 1489.2, 154 of the top's ahead of each tile
    clock clk chains 19 mean 1489.2 longest 1490 (scan_in[0]) limit 1638.1
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed

- Floorplan check on the stitched top: PASS. On the cached top's old layout, with its listing written
  out in the new form, it fails chains 16 to 18 at 54.9% above the mean.
- ``long_chain.sed`` gives the tile part of chain 0 twice in a copy of the listing. The floorplan check
  fails it at 2,826 flip-flops, 81.2% above the mean, and the scan shift fails on the listing's order.
- Scan shift on the placed top (``8_detail_place``): PASS, 1,746 bits through all 20 chains.
  ``inverted_tile_in.sed`` puts an inverter ahead of the first tile in a copy of the netlist, and chain 0
  then fails in the trace and in the simulation. ``flipped_polarity.sed``, ``short_listing.sed`` and
  ``inverted_out.sed`` still fail.
- Floorplan check of the tile, with its listing: PASS.
- Placed equivalence of the top (``equiv-placed``): EQUIVALENT in 20 s. It first failed at
  ``u_tile_1_0.scan_in``, a black-box input that the top's segment now drives where the RTL wires
  ``scan_in[0]``. The tiles' ``scan_in`` is now left open in the netlist, the reference and the synthesis
  stages, because the tile's own proof shows that it never reads ``scan_in`` with ``scan_en`` at 0. With
  the pin open in the two designs alone, the stages no longer fitted and the proof ran out of its 1,800 s.
- The sign-off also compares macro inputs, so its inserted scan entry now holds ``mimo_tile/scan_in`` at
  0. The configuration validates, but the comparison was not run, since there is no routed top.
- ``check-placed`` fails on the old and the new layout alike. In both modes it lists the D pins of the
  two reset synchronizers' first stages (``u_reset_ctrl.u_rst_sync``, ``u_reset_ctrl.u_ring_rst_sync``)
  as unconstrained, and it takes a warning line of the timing engine about the tiles' tied ``scan_en``
  pins for an endpoint. The scan change does not touch either, and neither is fixed here.

What was not run
----------------

The top restarted at the scan stitch from the cached stages 1 to 5, which were built for the tile's
earlier outline (35.856 x 71.280 um). The cached tile was rebuilt at its new outline (39.312 x 64.800
um) while this work ran, and every figure above uses the rebuilt tile's listing, netlist, abstract and
timing views. Its chain still holds 1,336 flip-flops, in a new order. The floorplan check therefore
reads channels of 8.496 um between tiles that were placed for the narrower outline, which says nothing
until the top is floorplanned again.

The clock tree, routing, the sign-off (its ``equiv`` and ``rtl`` checks above all), the flat timing and
the clock report were not run on the new chains. Hold in ``shift`` mode on the segments' new wires is
first repaired and judged at the clock tree.
