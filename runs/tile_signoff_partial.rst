Tile sign-off, layout and timing checks
=======================================

Cause
-----

The tile was routed for the first time at four taps, and its layout and timing had to be judged before a
whole sign-off run.

Fix
---

The sign-off ran the checks ``slack``, ``electrical``, ``clocks``, ``placement`` and ``routing`` on the
final DEF, in both modes and at the SS, TT and FF corners, and ``drc`` and ``lvs`` on the final GDS. The tile's design description was not written
yet, so the run took a copy of the tile's configuration that points at a stand-in description with the
tile's RTL, clock and reset. The stand-in is not part of the project.

Figures
-------

All five checks passed. A second run checked ``drc`` and ``lvs`` on the merged GDS, and both passed. The
12,371 markers in the 10 rules that the kit's stock blocks break too are not judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack, SS
     - 27.7 ps
     - 5,566 ps
   * - setup slack, FF
     - 377 ps
     - 5,759 ps
   * - hold slack, FF
     - 9.5 ps
     - 9.5 ps
   * - hold slack, SS
     - 27.2 ps
     - 27.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock latency, SS
     - 142 ps
   * - clock skew
     - 11.3 ps
   * - clock slew at the registers, TT
     - 23.5 ps
   * - port skew
     - 4.8 ps
   * - placed cells
     - 11,822
   * - utilization
     - 68.9%
   * - wire length
     - 54,219 um
   * - router violations
     - 0

Report lines
------------

::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: 12371 markers lie in 10 rules that stock blocks break too, and are not judged
