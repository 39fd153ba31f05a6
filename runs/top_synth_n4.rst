Top synthesis at four taps
==========================

Cause
-----

``N_TAPS`` went from 3 to 4. The top was synthesized again with the 16 tiles kept as black boxes, from
the RTL files listed on the command line.

Figures
-------

Timing is synthesis's own, at the slow corner without wires, with the SDC's derates and uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three taps
     - Four taps
   * - cells of the top, without the tiles
     - 24,985
     - 29,590
   * - flip-flops
     - 5,708
     - 7,102
   * - cell area
     - 3,711.2 um2
     - 4,445.0 um2
   * - setup worst slack
     - 
     - -69.7 ps
   * - setup TNS
     - 
     - -3,943.7 ps

All ten worst endpoints are bits of ``rho``, the correlation's running average, which loops onto itself
through ``rnd(c - rho, LEAK)`` and the saturation (stage 9 of the penalty path). Placement met these
paths, see ``top_place_n4``.

Report lines
------------

::

    Note: [FLOW-040] 29606 cells, 7102 of them registers, area 4445.0
    Endpoint u_correlation.rho[80]$_DFF_P_/D, slack -69.7
    wns -69.7
    tns -3943.7
