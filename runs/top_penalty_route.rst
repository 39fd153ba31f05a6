Top layout after the penalty change
===================================

Cause
-----

The penalty now takes the average from before the update with 15 fraction bits, an exact 33-bit ``P``
from three 16 x 15 complex products, and a rounding shift of ``8 P`` by up to 45 (review findings R23 to
R25). The top grew from 29,590 to 34,371 cells at synthesis, and the correlation from 1,733 to 2,299
um\ :sup:`2`. The first layouts of the new netlist on the new outline (run ``top_outline_ratio``) closed
with far less margin than run ``signoff_top`` and left router violations in the correlation's fence.

Diagnosis and fixes
-------------------

- With the first penalty netlist (``P`` from the 16-bit average, no factor 8), the worst setup paths ran
  from the correlation's output registers, ``penalty`` and ``penalty_select``, to the accumulators at
  the centre, about 75 um west of the fence. Those registers, and the shift logic that feeds them, now
  stay out of the fence, so the placer puts them between it and the accumulators. Setup at global route
  went from +9.0 to +18.0 ps, and the detailed route lost its last four violations.
- With the settled netlist the worst path is the average's one-cycle loop at stage 9, from the rounding
  constant through the 32-bit subtraction, the shift and the addition (``leak_half_8[0]`` to ``rho``).
  Repair at global route stopped at +9.0 ps, and detailed routing took 14 ps of it, to -5.3 ps in the
  flow's extraction (+2.9 ps at sign-off). Setup repair at global route now keeps a margin of 20 ps.
- One short on M3 stayed at the same spot in the correlation's fence in every run (x = 288 to 298 um,
  y = 76 to 78 um), among dense AO32 and AOI22 cells of the products. The correlation is larger and
  routes more densely than before, so its fence now fills 65% of its rows instead of 70%, and is 63 um
  wide. It then reaches across cuts 4|5 and 5|6, whose shares now include the correlation's own wires.
- The whole sign-off of that layout (run ``top_penalty_margin``) failed two checks:

  ::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_i_addr[2]
      fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction
      perpendicular to the M1 length' at (301.19, 124.88) ..., (298.81, 99.77) ..., (220.76, 109.22) ...

  Setup repair after the clock tree had rebuffered the port's net and left an AND2 on the port. Setup
  repair at the tree and at global route now leaves the nets of the ports alone, while hold repair may
  still buffer them. The three V0 markers lay under the router's M1 wires, which the top used in
  158,596 pieces where the tile routes from M2. The top's signals now route on M2 to M7 as well. M1 had
  carried under 1% of the global router's demand.

Figures
-------

Flow figures at the slow corner (setup) and both corners (hold), from the flow's own extraction after
detailed routing. Sign-off slack from ``signoff run ... --only slack``, or the whole run for the last row.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Setup at global route
     - Setup, hold routed
     - Router violations
     - Sign-off setup, hold
   * - ``top_penalty_trial``
     - 16-bit average, ``P``
     - none
     - +9.0 ps
     - +10.6, +6.6 ps
     - 4
     - +15.9, +6.1 ps
   * - ``top_penalty_fence``
     - 16-bit average, ``P``
     - output registers out of the fence
     - +18.0 ps
     - +12.8, +7.8 ps
     - 0
     - +19.1, +7.8 ps
   * - ``top_penalty_final1``
     - settled
     - as above
     - +9.0 ps
     - -5.3, +6.0 ps
     - 1
     - +2.9, +6.7 ps
   * - ``top_penalty_margin``
     - settled
     - 20 ps setup margin at global route, correlation at 65%
     - +28.0 ps
     - +22.2, +7.0 ps
     - 0
     - +31.3, +8.3 ps, port buffer and V0 faults
   * - ``top_penalty_final``
     - settled
     - port nets out of setup repair, signals on M2 to M7
     - +40.2 ps
     - +36.4, +9.7 ps
     - 0
     - see run ``signoff_top``

Placement of ``top_penalty_margin`` and ``top_penalty_final`` (the same placement), shares of the horizontal tracks at each cut:

::

    cut 0|1 at x 57.2 um: 981 nets, 1347 of 3913 tracks, 34.4 %
    cut 1|2 at x 108.5 um: 873 nets, 1581 of 3913 tracks, 40.4 %
    cut 2|3 at x 159.8 um: 1110 nets, 1477 of 3913 tracks, 37.7 %
    cut 3|4 at x 211.0 um: 1480 nets, 2465 of 3913 tracks, 63.0 %
    cut 4|5 at x 262.3 um: 1736 nets, 2497 of 3913 tracks, 63.8 %
    cut 5|6 at x 313.6 um: 1470 nets, 2523 of 3913 tracks, 64.5 %
    cut 6|7 at x 364.8 um: 887 nets, 1254 of 3913 tracks, 32.0 %

Global routing ended with 9 tracks over capacity on 9 gcell edges, none short of tracks, and the
detailed router cleared them. The stage-9 loop remains the top's most critical path. It was not
restructured in the RTL.
