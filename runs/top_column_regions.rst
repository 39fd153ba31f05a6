Top placement with column regions
=================================

Cause
-----

The placed top sends gradients across a cut and their pair sums back across it, against the count from
which the spine is sized.

Fix tried
---------

Before global placement, inclusive placement regions held the window, collection and tap registers of
each column to that column of the spine, the pair sums to the pair's column nearer the centre, and the
half sums to columns 3 and 4. It was not adopted.

Figures
-------

Global placement ended with a setup worst slack of -99.4 ps and 88.8% more cell area than it started
with, and detailed placement stopped with DPL-0036, 80,946 sites short inside the regions.
