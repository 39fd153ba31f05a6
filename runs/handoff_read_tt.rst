Hand-off read at TT
===================

Cause
-----

``make handoff`` writes each level's constraints and Liberty at SS, TT and FF, but ``make handoff-read``
read the folders at SS and FF only, so the TT files had never been read by a timer outside the flow.

Change
------

``READ_CORNERS`` is now SS, TT and FF. Each read on the views and each flat read runs at TT in both
modes as well, and ``scripts/edge_agreement.py`` compares the two reads across the tiles' edges at SS
setup, TT setup, TT hold and FF hold. The six flat reads of the top run side by side with two threads
each, in place of four with three.

Both levels' hand-off folders of release 1.1 were read again with nothing upstream
remade. The tile took 1.1 minutes and the top 12.0.

Results
-------

Every read equals the sign-off's figure of runs ``signoff_tile`` and ``signoff_top`` at TT, to the
reported digit:

.. list-table::
   :header-rows: 1

   * - Level
     - Figure, TT
     - Read on the views
     - Sign-off
   * - tile
     - setup, ``func``
     - 267.587 ps
     - 267.587 ps
   * - tile
     - hold, ``func`` and ``shift``
     - 15.644 ps
     - 15.644 ps
   * - tile
     - setup, ``shift``
     - 5,699.850 ps
     - 5,699.850 ps
   * - top
     - setup, ``func``
     - 260.762 ps
     - 260.762 ps
   * - top
     - hold, ``func`` and ``shift``
     - 16.051 ps
     - 16.051 ps
   * - top
     - setup, ``shift``
     - 5,534.110 ps
     - 5,534.110 ps

SS and FF read as before. Across the tiles' edges the read on the tile's views agrees with the flat read
at TT as closely as at the other corners:

::

    func  SS setup 16 blocks, largest difference 4.1 ps, worst scan segment u_tile_2_7 scan_out 149.5 against 153.2 ps
    func  TT setup 16 blocks, largest difference 2.9 ps, worst scan segment u_tile_2_7 scan_out 260.8 against 263.3 ps
    func  TT hold  16 blocks, largest difference 2.8 ps, worst scan segment u_tile_1_4 scan_in 57.2 against 58.2 ps
    func  FF hold  16 blocks, largest difference 2.0 ps, worst scan segment u_tile_1_4 scan_in 38.5 against 39.3 ps
    shift SS setup 16 blocks, largest difference 4.1 ps, worst scan segment u_tile_2_7 scan_out 5600.5 against 5604.2 ps
    shift TT setup 16 blocks, largest difference 2.9 ps, worst scan segment u_tile_2_7 scan_out 5711.8 against 5714.3 ps
    shift TT hold  16 blocks, largest difference 2.8 ps, worst scan segment u_tile_1_4 scan_in 57.2 against 58.2 ps
    shift FF hold  16 blocks, largest difference 2.0 ps, worst scan segment u_tile_1_4 scan_in 38.5 against 39.3 ps
    PASS edge agreement: the read on the blocks' views is within 5 ps of the flat read across the blocks' edges

Not checked
-----------

The reads use OpenROAD's timer on the views and OpenSTA flat. No other timer read the files. The
comparison's failure on a wrong view was seen at SS and FF in run ``views_both_modes`` and was not
repeated at TT.
