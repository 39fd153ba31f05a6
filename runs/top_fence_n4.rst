Top placement with column fences
================================

Cause
-----

In ``top_place_n4`` five of the seven spine cuts used more than half of the horizontal tracks. Tracing
each net across a cut back to the registers that drive it showed two causes. The spine's central units
need more room than columns 3 and 4 give at the placement density, so the placer spread them over
columns 2 to 7 (density 0.5 to 0.58 from x = 120 um to 360 um), and the pair sums followed: pair 1 sat
in column 2 instead of 3, and pair 3 spread from x = 225 um to 355 um. The largest of these units is the
correlation, 1,865 um\ :sup:`2` with its logic, 29% of the top's cells. It lay over columns 4 to 7, and
at cut 6|7 its own wires made 210 of the 1,273 nets across. Besides, each net across a cut takes 1.3 to
1.5 tracks at the cut, where the count assumed one.

Fix
---

Before global placement, exclusive fences hold each column's own registers and clock gates over the full
height of the spine, at half the rows' room: the column window, collection and tap registers, the pair
sums in the pair's column nearer the centre, and the half sums in columns 3 and 4. The correlation,
registers and logic, is fenced whole into column 5 at 70% of the rows. A gate joins it when most of its
loads lead to the correlation's registers. Its fence stops 2.16 um short of the tiles' pin edges, where
the first trial at 64.8 um left the global route over capacity. The spine is 64.8 um, derived in the
plan's section "Spine height" from the centre cut and the correlation's fence, and the outline 394.416 x 220.320 um.

Figures
-------

Shares of the horizontal tracks across the spine at each cut, from the placement report. Setup slack is at
the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Cut
     - Before (43.2 um, no fences)
     - After (64.8 um, fences)
   * - 0|1
     - 49.1%, 983 nets
     - 34.2%, 982 nets
   * - 1|2
     - 46.8%, 851 nets
     - 32.0%, 869 nets
   * - 2|3
     - 66.9%, 1,387 nets
     - 37.0%, 1,106 nets
   * - 3|4
     - 57.3%, 1,117 nets
     - 46.6%, 1,279 nets
   * - 4|5
     - 57.5%, 1,196 nets
     - 42.6%, 1,335 nets
   * - 5|6
     - 57.0%, 1,187 nets
     - 29.8%, 805 nets
   * - 6|7
     - 72.5%, 1,273 nets
     - 39.1%, 886 nets
   * - tracks offered
     - 2,703
     - 4,053
   * - setup worst slack
     - +30.8 ps
     - +32.4 ps
   * - hold worst slack
     - +20.3 ps
     - +21.1 ps

The trials on the way, each placed and routed globally:

.. list-table::
   :header-rows: 1

   * - Spine
     - Fences
     - Worst share
     - Setup slack
   * - 43.2 um
     - column registers
     - 71.4% at 2|3
     - -73.1 ps
   * - 43.2 um
     - column registers, and the accumulators, tree and broadcast at the centre
     - 73.9% at 6|7
     - -120.7 ps
   * - 51.84 um
     - column registers
     - 59.4% at 4|5
     - +40.5 ps
   * - 51.84 um
     - column registers and centre units
     - 60.8% at 4|5
     - -3.1 ps
   * - 60.48 um
     - column registers
     - 62.2% at 4|5
     - +35.1 ps
   * - 60.48 um
     - column registers, correlation registers alone in column 5
     - 57.8% at 5|6
     - -58.7 ps
   * - 64.8 um
     - column registers, correlation whole in column 5
     - 48.6% at 3|4
     - +13.5 ps
   * - 64.8 um
     - as above, the correlation clear of the pin edges
     - 46.6% at 3|4
     - +32.4 ps

Fencing the centre units as well crowded the centre and made timing worse. With the correlation's
registers fenced alone, its logic spilled east over cut 5|6, where 590 nets then fed its registers.
Only the whole correlation in one column kept its products off the cuts.

The earlier try with regions stopped in detailed placement with DPL-0036. These fences are sized from
their members' area, at half the rows' room and at 70% for the correlation. Together they take 5,242
um\ :sup:`2` of the 31,338 um\ :sup:`2` of rows, the top's cells fill 21.9% of the rows, and detailed
placement found room for every cell.

Report lines
------------

::

    OUTLINE 394.416 x 220.320 um, 1.79 times as wide as tall
    REGION column 5: 11647 cells, 1733.1 um2, 42.552 um wide over 216 rows
    setup worst slack 32.4 ps
    hold worst slack 21.1 ps
    cut 3|4 at x 197.2 um: 1279 nets, 1890 of 4053 tracks, 46.6 %, M2 786/1684, M4 591/1354, M6 513/1015, fullest gcell 100 %
    cut 4|5 at x 245.0 um: 1335 nets, 1727 of 4053 tracks, 42.6 %, M2 688/1684, M4 552/1354, M6 487/1015, fullest gcell 100 %
