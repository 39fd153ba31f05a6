Review of the 1.2 GHz grade
===========================

The plan's section "1.2 GHz grade" was reviewed against the requirements and the plan alone, before any
change for the grade's timing. The review worked concrete cases through the grade's limits: timing at
833 ps and at 909 ps on one layout, mode changes and resets, and the budgets and their derivations. It
gave twelve findings, four of them serious, which are R54 to R65 of the design review table with their
fixes and the tests or runs that cover them.

.. list-table::
   :header-rows: 1

   * - Finding
     - Severity
     - Outcome
   * - R54, output ports at 833 ps
     - serious
     - no fault: the port budgets count from the mean clock arrival at the top's registers
   * - R55, the tile's starting utilization
     - serious
     - confirmed: 65.3% at 833 ps against 62% with 1.5 points of tolerance; fixed in synthesis
   * - R56, the correlation's closure
     - serious
     - judged on routed layouts
   * - R57, the fallbacks for the correlation
     - moderate
     - not needed
   * - R58, the update loop
     - moderate
     - watched at each layout
   * - R59, the scan link rule
     - moderate
     - stated as checked by ``make scan-links``
   * - R60, one set of hold budgets for the tile
     - moderate
     - taken: one set in both of the tile's constraints
   * - R61, SLVT read before the repairs
     - moderate
     - the routed share is read as well
   * - R62, power at both clocks
     - moderate
     - measured by the sign-off at both clocks
   * - R63, IR at 1.2 GHz currents
     - moderate
     - each configuration runs IR on its own clock's power
   * - R64, the core reset's length in core cycles
     - minor
     - derivation restated in time; covered in part
   * - R65, ECO 2 in the grade
     - moderate
     - stated: ECO 2 is in the sources

R55 was confirmed at once: ``make LEVEL=mimo_tile floorplan-check`` on the first tile built at 833 ps gave::

    starting_utilization 0.6525
    FAIL utilization: starts at 65.3%, the specification's start is 62%

The review could not settle, from the documents alone, the reference of the top's port budgets (R54),
release 1.6's figures for port slack, IR, power and cell counts, and the tolerance of ``ring_clk``. The
first four are figures of the layout runs and the sign-off. The ring clock's tolerance is not given by
the requirements, and the reset length was checked at 10 ns only.
