The top's floorplan check in the landing checks
===============================================

The landing checks synthesized the top and ran the early sign-off on its netlist, and placed nothing.
The top's floorplan and scan check ran only in ``make signoff``, so a landing that widened a channel,
unflipped row 2 or moved the ring pins off the north edge passed CI. We moved the top's placement and its
checks into ``make ci``, and found on the way that the floorplan check held no keep-out.

Keep-outs
---------

The plan puts a 1.08 um halo around each tile and placement blockages over the tiles and their halos. The
check read neither. It now compares the flow's ``TILE_HALO`` with the plan's 1.08 um, looks for a
placement blockage that covers each row of tiles with its halos, and fails on a row or an own cell inside
a halo.

At the stitched placement 59 cells lie over the tiles, for example ``_23179_``, the inverter that drives
``ring_o_data[17]``, over ``u_tile_1_4``. They are port inverters and scan drivers that global placement
leaves unlegalized, and legalization moves every one of them out. The check therefore reads the cells from
the legalized layout (``8_detail_place.def``) and the rows and blockages from the stitched placement. On
release 1.7's layout::

    keep-outs: halo 1.080 um, 2 placement blockages, 0 rows inside the 16 tiles' halos, and 0 of 44189 legalized cells
    floorplan check satinwood_mimo: PASS

Spoiled inputs
--------------

``make LEVEL=satinwood_mimo floorplan-check-faults`` runs the check on copies of the layouts, of the
stitcher's listing or of the flow's settings, each spoiled by one sed script of
``tests/cases/floorplan_faults/satinwood_mimo``. Each must fail with the message that its expect line
gives. All eleven did, in 70 s:

.. list-table::
   :header-rows: 1

   * - Fault
     - Spoils
     - Message
   * - ``row2_unflipped``
     - layouts
     - ``tiles: u_tile_2_3 is placed N, the plan has FS``
   * - ``channel_wide``
     - layouts
     - ``tiles: row 1 channel 6 is 12.960 um``
   * - ``ring_pin_south``
     - layouts
     - ``pin edges: ring_i_vld lies on the south edge, not on the north edge``
   * - ``blockage_missing``
     - layouts
     - ``keep-outs: no placement blockage covers tile row 1``
   * - ``row_in_halo``
     - layouts
     - ``keep-outs: 1 row enters a tile's halo``
   * - ``cell_in_halo``
     - layouts
     - ``keep-outs: cell scan_in_driver_4 lies inside u_tile_1_4 or its halo``
   * - ``slvt_everywhere``
     - layouts
     - ``vt: SLVT is``
   * - ``short_listing``
     - listing
     - ``scan: the chain from scan_in[19] holds 186 registers, the listing 185``
   * - ``halo_setting``
     - settings
     - ``keep-outs: the flow's TILE_HALO is 0.540 um, the plan has 1.08 um``
   * - ``north_strip_setting``
     - settings
     - ``outline: the north strip is 10.800 um at columns 0,...,7, the flow's NORTH_STRIP is 12.960 um``
   * - ``routing_layer_setting``
     - settings
     - ``routing: the flow routes up to M8, the specification's top layer is M7``

A spoiled landing
-----------------

In a copy of the checkout we set ``TILE_CHANNEL`` to 12.096 um in the top's settings, the next step of
0.144 um above the 12 um limit, and ran the top again from synthesis to legalization on the tile's views
(synthesis in under a minute, then 35 s to legalization). The outline grew to 423.072 x 205.200 um, and
the check failed on all fourteen channels::

    row 1 strips and channels um: 11.952 12.096 12.096 12.096 12.096 12.096 12.096 12.096 11.952
    FAIL tiles: row 1 channel 0 is 12.096 um, the plan allows 0 to 12.0 um
    ...
    FAIL tiles: row 2 channel 6 is 12.096 um, the plan allows 0 to 12.0 um
    floorplan check satinwood_mimo: FAIL

The landing checks
------------------

``make ci`` now writes the tile's LEF and its SS, TT and FF views from the routed tile that it already
builds, takes the top through floorplan, power grid, scan swap, global placement, scan stitch and
legalization, and runs the top's placed check, the floorplan check, its faults and the early sign-off on
the stitched placement. The early sign-off had read the synthesized netlist.

The first clean run stopped at the top's early sign-off after 14 min 20 s: it times every corner and found
no ``mimo_tile_TT.lib``, since the landing checks wrote only the SS and FF views that the flow reads. With
the typical view written too, ``.ci/run`` passed on a fresh clone of ``a1a478d`` with an empty HOME in
16 min 21 s, against 593 s for release 1.7 (run ``make_signoff_1_7``).

The check covers the top's placement only. The routed top's own checks (scan shift, scan links, gating,
spares, flat timing, edge budgets) still run only in ``make signoff``.
