Top placement with a taller spine
=================================

Cause
-----

In ``top_place_n4`` five column cuts used more than half of the spine's horizontal tracks.

Fix tried
---------

The same flow with the spine at 51.84 um in place of 43.2 um, an outline of 394.416 x 207.360 um. It was
not adopted.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets across
     - Share of 3,237 tracks
   * - 0|1
     - 997
     - 43.2%
   * - 1|2
     - 879
     - 36.9%
   * - 2|3
     - 1,283
     - 55.5%
   * - 3|4
     - 1,192
     - 53.3%
   * - 4|5
     - 1,382
     - 56.9%
   * - 5|6
     - 1,134
     - 49.3%
   * - 6|7
     - 916
     - 46.8%

Setup worst slack was +31.1 ps and hold +21.0 ps. A fifth more height lowered the worst share from 72.5%
to 56.9%, and four cuts stayed above half, so height alone does not close the rule at an outline of about
twice as wide as tall.
