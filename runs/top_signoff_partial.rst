Top sign-off, layout and timing checks
======================================

Cause
-----

The top was routed for the first time (``top_route_n4``), and its layout and timing had to be judged
before a whole sign-off run.

Fix
---

The sign-off ran the checks ``slack``, ``electrical``, ``clocks``, ``placement``, ``routing``, ``macros``
and ``grid`` on the final DEF with the project's configuration of the top and its design description,
in both modes at the SS, TT and FF corners, on 6 cores. The tiles were timed by their Liberty views.

Figures
-------

All seven checks passed, 89 of 89 items, in 10 minutes 41 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack, SS
     - +33.8 ps
     - +5,330 ps
   * - setup slack, TT
     - +234.3 ps
     - +5,516 ps
   * - setup slack, FF
     - +305.7 ps
     - +5,617 ps
   * - hold slack, SS
     - +23.2 ps
     - +23.2 ps
   * - hold slack, FF
     - +8.6 ps
     - +8.6 ps
   * - tile minimum period, SS
     - +22.3 ps
     - 

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - mean clock arrival at the top's clk registers, SS, TT, FF
     - 366.8, 270.9, 216.2 ps
   * - clock skew at the top's registers
     - 15.5 ps
   * - port skew, clk, SS (at most 45.5 ps)
     - 6.7 ps
   * - clock slew at the registers, TT (at most 60 ps)
     - 26.6 ps
   * - worst data slew, SS (at most 320 ps)
     - 163 ps
   * - placed cells
     - 44,230
   * - utilization, cells, taps and tiles
     - 55.1%
   * - wire length
     - 668,517 um
   * - router violations, opens, shorts
     - 0, 0, 0

The worst setup path is the correlation's running average ``rho``, which loops onto itself at stage 9.
The worst hold path at FF is a scan link inside the correlation's tap index. The tile's own minimum period of 886.7
ps leaves it 22.3 ps at SS.

Not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
frozen, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels,
goals, faults and record. The tiles were not timed flat, so paths inside them are left to the tile's own
run.

Report lines
------------

::

    PASS  placement    4 of 4 items passed, 186 s
    PASS  grid         7 of 7 items passed, 310 s
    PASS  electrical   13 of 13 items passed, 322 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 324 s
            note: timed by the project's Liberty views as given, not flat: mimo_tile
    PASS  macros       7 of 7 items passed, 358 s
    PASS  routing      6 of 6 items passed, 448 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       16 of 16 items passed, 638 s
    figures: die_area_um2=86898 core_area_um2=86282 cell_area_um2=6467.1 wire_length_um=6.6852e+05 period_ns=0.909 setup_slack_ns=0.033757 hold_slack_ns=0.008641
