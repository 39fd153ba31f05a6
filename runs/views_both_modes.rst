Timing views in both modes
==========================

Cause
-----

The integration notes and the README said that the timing views model the ``func`` mode only, with
``scan_en`` held at 0, so that the top's ``shift`` timing would not see the chain segments that cross a
tile's edge. We read the views of release 1.0 again. The view session frees ``scan_en`` before it writes
the model, as the repair steps do, so every view of both levels already held setup and hold at
``scan_in`` and ``scan_en`` and the delay from the clock to ``scan_out``. What was missing was a check that
keeps them there, a look at the chain paths that the top's timing takes through the tile's view, and a
flat comparison in which only the tile's model differs.

Changes
-------

- ``make views`` checks every view that it writes for the setup and hold arcs of each scan input and
  of ``scan_en``, and the clock-to-output arc of each scan output, against the chain's clock
  (``scripts/view_arcs.py``; 3 ports on the tile, 42 on the top). A tile view written with ``scan_en``
  held at 0 fails it: ``scan_en: no hold_rising or setup_rising arc against clk``.
- ``make handoff-read`` at the top now also reads the hand-off folders flat: the tile as its hand-off
  netlist and SPEF in each of the 16 places, with the top's own netlist, SPEF and constraints of each
  mode and corner. OpenROAD can't annotate a hierarchy that it links, so the flat reads run in OpenSTA,
  four side by side (12.5 minutes for the whole target).
- Both reads report the worst path into and out of the tiles and, for each tile, the chain segments
  into its ``scan_in`` and out of its ``scan_out``. ``scripts/edge_agreement.py`` compares them at SS setup
  and FF hold in both modes and fails on any pair more than 5 ps apart or without a path. Given the
  tile's SS view in the FF reads, it failed with 68 pairs apart by up to 130 ps.
- The project's flat timing (``make flat-timing``) reports the same figures for each tile, from its
  flat and its abstract session.

The layouts are those of release 1.0. Both levels were rebuilt from their sources in this checkout,
and every view came out byte for byte as before.

Results
-------

The tile's view times the chains at the top in both modes. One segment, from the top's register at the
end of chain 0's segment into tile (1, 0), read on the views in ``shift``:

::

    Startpoint: u_input_stage.input_x[170]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_tile_1_0 (rising edge-triggered flip-flop clocked by clk)
      68.1  455.9 v u_input_stage.input_x[170]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      28.9  484.7 ^ scan_in_driver_0/Y (INVx1_ASAP7_75t_L)
       1.5  486.2 ^ u_tile_1_0/scan_in (mimo_tile)
       0.5 10228.6 ^ u_tile_1_0/clk (mimo_tile)
      16.5 10243.1   library setup time
            9756.8   slack (MET)          SS setup
              53.5   slack (MET)          FF hold, library hold time 45.0

Largest difference between the read on the tile's views and the flat read, over the worst path into
and out of the tiles and the 32 chain segments:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - FF hold
     - Worst segment on the views, against flat
   * - ``func``
     - 4.1 ps
     - 2.0 ps
     - setup out of tile (2, 7) 149.5 against 153.2 ps, hold into tile (1, 4) 38.5 against 39.3 ps
   * - ``shift``
     - 4.1 ps
     - 2.0 ps
     - setup out of tile (2, 7) 5,600.5 against 5,604.2 ps, hold into tile (1, 4) 38.5 against 39.3 ps

Out of every tile the view reads 3.7 to 4.1 ps less setup slack than flat at SS and 3.3 to 3.5 ps more
hold slack at SS. At FF the hold difference is at most 2.0 ps, on the view's side. The clock-to-output
arc lumps the tile's clock tree and its output buffers into one table of clock slew and load, and these
few ps are its interpolation. The read on the views gives the sign-off's figures: 5,600.5 ps out of tile
(2, 7) in ``shift`` at SS against the sign-off's 5.6005 ns, and 149.5 ps in ``func`` against 0.14949 ns.

The flat read also times the whole top flat with the sign-off's extraction. Setup is +20.9 ps at SS in
``func``, on the tile's own worst path inside tile (2, 4), as at the tile's sign-off. Hold is +9.1 ps at
FF, on the path from ``scan_in[19]`` that the top's sign-off also reports.

Against the project's flat timing
---------------------------------

``make flat-timing`` runs in the router's timer with the router's extraction and with the flow's
constraints, which measure the mean clock arrival in the session. Its flat and abstract sessions agree
within 0.6 ps into each ``scan_in``. Out of the tiles they differ by up to 10.8 ps, and against the
hand-off read its figures out of the tiles are 12 to 41 ps lower. Most of that is the port budget, not
the tile. To an output port the flow's constraints count the budget from the reference register's
capture arrival and take the shared clock path's credit (339.6 + 24.1 ps at SS for ``scan_out[15]``),
where the sign-off and the hand-off count it from the register's late arrival, 392.9 ps. The router's
extraction, with 8 to 10% more wire capacitance, adds a few ps. Its flat figures are therefore the more
pessimistic, and it still passes.

Not run
-------

- TT was not read. The comparison covers the tile's edges only, not paths inside the top.
- Capture with ``scan_en`` changing is not a mode of this block, so the ``scan_en`` arcs were checked for
  presence, not timed.
