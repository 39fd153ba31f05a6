ECO stage
=========

Both levels met timing at sign-off, so no ECO was applied. The ECO stage (``make eco``) was tried so
that it is ready for a later miss.

On the signed-off layouts it finds nothing to repair and copies the layout:

::

    mimo_tile:       ECO nothing to repair: setup 21.8 ps, hold 9.7 ps
    satinwood_mimo:  ECO nothing to repair: setup 35.1 ps, hold 8.4 ps

To see it repair, it was run once on the routed tile against a copy of the tile's constraints with the
clock cut to 870 ps, in a scratch folder. The stage resized 55 cells (39 of them to another Vt) and
added one hold buffer, kept every other cell locked in place, rerouted only the nets of changed cells,
and refilled the rows.

.. list-table::
   :header-rows: 1

   * - At 870 ps, slow corner
     - Before
     - After
   * - setup worst slack
     - -17.2 ps
     - -0.1 ps
   * - setup TNS
     - -367.9 ps
     - -0.1 ps
   * - router violations
     - 
     - 0
   * - cells
     - 11,884
     - 11,885

The tightened clock was only for this trial. The layouts and constraints of the design are unchanged.
