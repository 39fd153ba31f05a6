The tile's views against flat timing across its edges
=====================================================

Cause
-----

``make handoff-read`` at the top reads the hand-off folders twice, once on the tile's timing views and
once flat with the tile's netlist and parasitics in its 16 places, and fails where a figure across a
tile's edge differs by more than 5 ps. Release 1.3's first sign-off failed it on one figure: at SS, the
worst setup out of the tiles read 35.5 ps on the views and 42.2 ps flat. On the layouts with the
power-weighted tile and the derived hold budgets (runs ``synthesis_power`` and ``tile_hold_budgets``)
it failed on 36 figures:

::

    func SS setup worst out of: on the views 49.1 ps, flat 57.9 ps, -8.8 ps
    func SS setup u_tile_2_5 scan_out: on the views 138.2 ps, flat 145.3 ps, -7.1 ps
    func TT hold worst out of: on the views 64.6 ps, flat 59.6 ps, +5.1 ps
    FAIL edge agreement: 36 figures differ by more than 5 ps or lack a path

The 36 are the segment out of each tile's ``scan_out`` at SS in both modes (-5.9 to -7.1 ps), the worst
setup out of the tiles at SS in both modes, and the worst hold out of the tiles at TT in both modes. At
FF hold and TT setup every figure lies within 5 ps. The views err on the safe side at SS setup and on
the unsafe side, by 5.1 ps, at TT hold.

Diagnosis
---------

On the path from ``u_tile_1_0``'s scan chain to ``scan_out[0]`` at SS (func), the views read 7.1 ps
more delay than flat timing, in two parts:

- the top's clock reaches the tile's clock pin at 262.0 ps on the views, and the tile's first clock
  buffer at 257.7 ps flat: 4.3 ps, from the pin's load and wire as the view models them;
- the view gives the tile's clock to ``scan_out`` as 420.4 ps, where flat timing takes 417.5 ps from
  that buffer to the tile's output buffer: 2.9 ps.

The wire and port after the tile agree within 0.1 ps. The view tabulates each output's delay against
the clock pin's slew (0, 40, 80, 160 and 316 ps) and the output's load, at four or five loads chosen per
arc, such as 0.22, 2.88, 5.76, 46.08 and 92.16 fF. The tiles' outputs drive loads between those points
and their clock pins see slews between 0 and 40 ps, where the tables interpolate.

We wrote the tile's SS view once more with a clock transition of 28 ps set on ``clk``: the tables came
out the same, value for value. The view writer takes no setting for its table points.

Attempt: a buffer beside each tile output
-----------------------------------------

If the loads were the cause, a buffer next to each tile output would keep each output's load near the
table's smallest points. The top's global placement stage inserted a ``BUFx4_ASAP7_75t_L`` on every
tile output that the top reads, 2,321 in all, each joined to its tile's column fence.

- In the first run, repair took 2,012 of them out again; 309 stayed. A second run marked them as not
  to be touched, and all 2,321 stayed.
- The placer pulled them toward their loads: the buffers of ``u_tile_1_0`` stood 2 to 27 um from the
  tile's edge.

.. list-table:: The top with and without the buffers, same tile
   :header-rows: 1

   * - Figure
     - Without
     - With the buffers
   * - figures over 5 ps in ``make handoff-read``
     - 36
     - 36
   * - worst setup out of the tiles at SS, views against flat
     - -8.8 ps
     - -5.3 ps
   * - ``scan_out`` segments at SS
     - -5.9 to -7.1 ps
     - -6.0 to -7.3 ps
   * - worst hold out of the tiles at TT
     - +5.1 ps
     - +5.3 ps
   * - the top's own placed cells
     - 39,602
     - 42,539
   * - power on the workload, all 16 tiles
     - 149.88 mW
     - 151.41 mW
   * - setup at SS, sign-off
     - +33.8 ps
     - +16.9 ps

The buffers narrowed one figure and left the other 35 within 0.2 ps of where they were, for 1.5 mW and 2,937 cells. They
were not adopted, and the layout without them is the release's.

Status
------

Closed in run ``release_1_3_views``. The diagnosis above was wrong about the cause: the views' tables
were right for the parasitics they were written on, and those came from the router's own extraction,
which reads 2 to 3% more capacitance than the extractor that the hand-off SPEF, the flat read and the
sign-off take. The 4.3 ps put on the clock pin above compared the view's pin (262.0 ps) with the
top's last clock buffer (257.7 ps), not with the tile's first one, which flat timing reaches at
263.3 ps. Written on the hand-off SPEF, the views lie within 1.6 ps of the flat read on every
figure across the tiles' edges. The figures above stay as the record of this run.

What was not tried then
-----------------------

- The tile's clock root beside its clock pin. In the routed tile the root buffer
  (``clkbuf_0_clk``, a ``BUFx12_ASAP7_75t_L``) stands at (16.9, 20.5) um and the ``clk`` pin at
  (23.4, 0.1) um, so about 27 um of the tile's own clock wire lies between them, which the view can
  only lump into the pin and its arcs. That is where the 4.3 ps of the clock pin's part would be looked
  for first. It changes the tile, and was not run in this release.
- Buffers placed at fixed sites on the rows next to each tile's pins.
- Views that tabulate at the loads and clock slews that the top gives, from a writer of our own.
