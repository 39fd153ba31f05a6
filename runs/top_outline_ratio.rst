Top outline ratio
=================

Cause
-----

The requirements ask for an outline about twice as wide as tall. The top that passed sign-off in run
``signoff_top`` is 394.416 x 220.320 um, 1.79:1, with a spine of 64.8 um. The spine was sized by the rule
that no cut may use more than half of its horizontal tracks. That was a planning rule, and routing is the
test: global route with no overflow, then a clean detailed route. The die area of each level is now a
goal (2,556 um\ :sup:`2` for the tile, 86,900 um\ :sup:`2` for the top), so the ratio must be reached
within the outlines signed off at ``N_TAPS = 4``.

The width is fixed by eight tile columns and nine channels and strips of 11.952 um, at most the
specification's 12 um. With the tile as it was, a ratio of 1.9 needs a top no taller than 207.6 um, a
spine of at most 51.84 um. A tile that is wider and shorter at the same area widens the top and leaves
the spine nearly as tall as before.

Trials
------

Both trials use the fences of run ``top_fence_n4`` (each column's registers over the spine's height, the
correlation whole in column 5), the netlist of run ``top_synth_n4`` and the flow of run ``top_route_n4``.
Each was judged at global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile
     - Spine
     - Outline
     - Ratio
     - Area
     - Global route
     - Result
   * - ``top_spine_52f``
     - 35.856 x 71.280 um
     - 51.84 um
     - 394.416 x 207.360 um
     - 1.90
     - 81,786 um\ :sup:`2`
     - 532 tracks over capacity (M2 219, M4 164, M6 149), 2.1% of the die above capacity
     - stopped at global route
   * - ``top_wide_tile``
     - 39.312 x 64.800 um
     - 62.64 um
     - 422.064 x 205.200 um
     - 2.06
     - 86,607 um\ :sup:`2`
     - 7 tracks over capacity on 7 gcell edges, none short of tracks
     - routed: 1 cut-spacing violation on V4, setup +27.3 ps, hold +6.6 ps

With the old tile and a 51.84 um spine, the overflow sits at the west edge of the column 3 fence next to
the pin edge of the north tiles (tightest gcell at x = 166.4 um, y = 124.3 um, 123% of capacity), where
the samples for the eastern columns, the gradients and the broadcast bus meet the column's own
registers. A fifth less height there leaves too few tracks.

The wider tile keeps 61.5% starting utilization (the same cells in a core of 38.448 x 63.720 um) and all
399 pins on its south edge, now spread over 39.3 um. Its own flow routed clean, with setup +20.9 ps and
hold +8.7 ps at sign-off's slack check (against +27.7 and +9.3 for the old outline). The top's column
pitch grows to 51.264 um, and the centre cut, the fullest, now uses 56.6% of its tracks at placement
(46.6% before), which routing carried.

Placement of ``top_wide_tile``, shares of the horizontal tracks at each cut:

::

    cut 0|1 at x 57.2 um: 984 nets, 1346 of 3913 tracks, 34.4 %
    cut 1|2 at x 108.5 um: 874 nets, 1579 of 3913 tracks, 40.4 %
    cut 2|3 at x 159.8 um: 1110 nets, 1481 of 3913 tracks, 37.8 %
    cut 3|4 at x 211.0 um: 1293 nets, 2213 of 3913 tracks, 56.6 %
    cut 4|5 at x 262.3 um: 1318 nets, 1706 of 3913 tracks, 43.6 %
    cut 5|6 at x 313.6 um: 811 nets, 1522 of 3913 tracks, 38.9 %
    cut 6|7 at x 364.8 um: 888 nets, 1253 of 3913 tracks, 32.0 %

Decision
--------

The tile becomes 39.312 x 64.800 um (91 steps of 0.432 um by 30 row pairs, 2,547 um\ :sup:`2`) and the
spine 62.64 um, the tallest that keeps the top within its area goal. These trials ran on the netlist
from before the penalty change, so the final layout is judged again in its own run.
