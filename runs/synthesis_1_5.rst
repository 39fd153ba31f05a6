Synthesis of release 1.5
========================

Both levels are synthesized in full from ``rtl/``, which now holds ECO 1, with release 1.3's settings:
the tile with its power weight of 0.1 on the bench's workload at its ports, the top without one. Each
sign-off proves its layout against this synthesis.

::

    Note: [FLOW-040] 10453 cells, 1336 of them registers, area 1447.1; the clock of 909 ps is met with 3 ps to spare   (tile)
    Note: [FLOW-040] 34520 cells, 7317 of them registers, area 5095.2; the clock of 909 ps is met with 2 ps to spare   (top)

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3
     - Release 1.5
   * - tile
     - 10,453 cells, 1,336 registers, 1,447.1 um\ :sup:`2`
     - the same netlist, byte for byte
   * - top
     - 34,371 cells, 7,315 registers, 5,077.0 um\ :sup:`2`
     - 34,520 cells, 7,317 registers, 5,095.2 um\ :sup:`2`

ECO 1 changes no tile source, and the tile's workload at its ports is unchanged, so its synthesis is
release 1.3's. The top gains the two registers of the flag, its compare and its read decode, and, as
release 1.4 found, the correlation's six sum-of-products operators come out in another structure than
release 1.3's, since the added registers move synthesis's estimate of the clock tree. Its latest path
at synthesis runs into the correlation (``u_correlation.term_8[74]``).

The sign-off's ``equiv`` check proves the routed top against this synthesis: 308 of 308 outputs, 7,317
of 7,317 registers' next states, and 4,032 tile inputs, with ``scan_en`` at 0. Its ``rtl`` check against
the RTL proves 6,544 of 7,317 next states, and the rest, in the correlation's products, rest on 64 random
runs of 20,000 cycles with no difference, as in release 1.3 (run ``release_1_5``).
