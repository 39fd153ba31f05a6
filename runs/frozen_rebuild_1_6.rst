Release 1.5 rebuilt from its tag
================================

Release 1.6 changes release 1.5's routed top in metal only, so release 1.5's layouts must come out of
its committed sources exactly as they were signed off. ``make`` was run once in a fresh clone at tag
``v1.5`` (commit ``e17d246``), with an empty build folder and an empty HOME, and its products were
compared with the build from which release 1.5 was signed off.

::

    git clone <repository> clone && cd clone && git checkout v1.5
    env -i HOME=<empty> PATH=$PATH make

``make`` built both levels to GDS and views in 581 s and exited 0.

.. list-table::
   :header-rows: 1

   * - Product
     - Tile
     - Top
   * - synthesized netlist
     - identical
     - identical
   * - routed DEF, database and netlist
     - identical
     - identical
   * - spare listing, chain listing
     - identical
     - identical
   * - LEF, Liberty at SS, TT and FF
     - identical
     - identical
   * - GDS
     - identical but for the dates in the library and cell headers
     - identical but for the dates in the library and cell headers

The GDS files were compared record by record with the dates of the BGNLIB and BGNSTR records left out:
1,748,085 records for the tile and 14,439,718 for the top, all equal. Every other file was compared
byte for byte.

Release 1.6's stage starts from this top, and release 1.5's scripts stay as they were, but for one
setting of the functional ECO stage that names its last stage (the ECO notes, section "Metal-only ECO
stage"), which neither level's layout reads.
