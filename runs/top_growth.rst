Growth of the top's cells in placement
======================================

Cause
-----

At release 1.2 the top's own cells grew from 34,355 at synthesis to 53,010 placed, without taps, fill
and tiles. Of these, 12,961 were buffers of the setup repair (``rebuffer``), 30.8% of the top's power at
TT. We rebuilt the release's layout up to global route from its netlist, with the same figures, and
read the buffers there by the unit whose registers their driver's loads lead to. Cells are counted
throughout without taps, fill and tiles.

.. list-table::
   :header-rows: 1

   * - Driven from
     - Buffers
     - Nets under 20 um
     - Nets of 20 to 100 um
     - Nets of 100 um and more
   * - tile outputs, and logic into tile inputs
     - 2,603
     - 0
     - 808
     - 1,795
   * - correlation
     - 2,189
     - 1,230
     - 678
     - 281
   * - gradient tree
     - 1,856
     - 870
     - 814
     - 172
   * - tap broadcast
     - 1,744
     - 2
     - 31
     - 1,711
   * - input stage
     - 1,613
     - 10
     - 398
     - 1,205
   * - output stage
     - 909
     - 3
     - 101
     - 805
   * - tap accumulators
     - 512
     - 351
     - 161
     - 0
   * - ports, ring, configuration and the rest
     - 1,535
     - 
     - 
     - 

Lengths are the half perimeter of the driver and the loads, counted from a tile's centre for its pins.
On the short nets 2,162 buffers sit behind full adders. Only 27 of the 12,961 drive a path within 50 ps
of the clock, and most have 100 to 700 ps in hand.

All of them come from global placement. The placer's timing-driven mode repairs the netlist at two
overflows and keeps what it did, and it put 18,297 buffers into the top, 76.5% of the area of the cells
outside the fences. 12,849 of them lie outside every fence and 4,768 within the
correlation's fence. The repair behind the clock tree took 5,559 out again. We placed the release's
netlist alone with one setting changed at a time.

.. list-table::
   :header-rows: 1

   * - Placement
     - Area added by the placer
     - Cells after placement
   * - as released
     - +76.5%
     - 52,652
   * - every path false
     - +76.2%
     - 53,290
   * - the correlation's registers false as endpoints
     - +74.6%
     - 52,389
   * - lower price of area for period, as the tool's note proposes
     - +75.8%
     - 52,749
   * - buffering against crosstalk off
     - +18.8%
     - 37,767

No path drives the placer's buffering, neither the stage-9 loop nor the rest of the correlation. It is
the place-and-route tool's buffering against crosstalk, which its repairs add of their own accord to
resets, to the inputs of hardened blocks and to wires over them, and every tile input is such an input.
No limit of the constraints asks for it, and the sign-off's
timing reads no coupling. With the release's buffers taken out, the repair of its finished placement
needed 6,732 buffers with that buffering on. With it off, the repair stage of the adopted flow fixes
every slew and capacitance limit of its finished placement with 1,985 buffers on 1,230 nets.

The critical paths are those that synthesis reports. Its worst ten endpoints lie at stages 8 and 10 of the
correlation (``term_8``, ``product_10``, ``corr_8``, from -24.1 ps). On a placement without the
placer's repair, after electrical repair and with ideal clocks, ``corr_8`` misses by 80.1 ps and ``product_10`` by 25.9 ps, while the
stage-9 loop (``rho``) has 8.4 ps in hand.

Fix
---

The top's placement turns the buffering against crosstalk off through a hook of the top's own, and the
database keeps the setting for every later stage. The placer keeps its timing weights and makes no
repair of its own (``-keep_resize_below_overflow 0``). With the crosstalk buffering off but the placer's
repair kept, the repair drove the tiles' scan inputs through inverter pairs on the half-spread
placement, and the scan stitcher stopped on them. The repair stage now buffers the finished placement
for its limits, and the tree and global-route stages repair setup and hold as before. No RTL,
constraint or synthesis setting changed.

Behind the tree, before its repair, 259 endpoints miss, 191 of them in the correlation.

.. list-table::
   :header-rows: 1

   * - Registers
     - Endpoints that miss
     - Worst slack
   * - ``corr_8``, correlation stage 8
     - 44
     - -109.9 ps
   * - ``term_8``, correlation stage 8
     - 34
     - -83.1 ps
   * - ``half_sum``, gradient tree level 2
     - 39
     - -63.3 ps
   * - ``sum_11``, correlation stage 11
     - 4
     - -43.0 ps
   * - ``rho``, correlation stage 9
     - 30
     - -31.8 ps
   * - ``product_10``, correlation stage 10
     - 79
     - -31.5 ps
   * - tap accumulators
     - 28
     - -18.7 ps
   * - ``step``, gradient tree level 3
     - 1
     - -4.3 ps

The setup repair closes them with 26,356 resized cells, 2,170 new buffers and 767 taken out. Stage 8
of the correlation is thus what the setup repair pays most for, and the stage-9 loop comes fifth.

Figures
-------

Each attempt is taken at global route. Cells are the top's own, placed, without taps, fill and tiles.
Timing is the flow's own, at the slow and the fast corner together, with the scan enable held.
Overflow counts the gcell edges over the capacity that the 10% adjustment leaves. All of them still
had free tracks in every run.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells
     - Cell area
     - Setup slack
     - Hold slack
     - Overflow
   * - release 1.2
     - 53,010
     - 7,605.0 um2
     - +40.2 ps
     - +8.3 ps
     - 9
   * - A, placer keeps no repair
     - 55,750
     - 7,950.7 um2
     - +15.4 ps
     - +7.8 ps
     - 22
   * - B, placer keeps only its second repair
     - 55,310
     - 7,784.8 um2
     - +14.9 ps
     - +3.0 ps
     - 10
   * - C, placement, electrical repair, incremental timed placement
     - 52,476
     - 7,400.2 um2
     - +10.8 ps
     - +9.7 ps
     - 7
   * - D, as A with setup repair before the tree
     - 48,163
     - 7,324.5 um2
     - +21.4 ps
     - +7.2 ps
     - 22
   * - E, as D with a 20 ps margin
     - 49,907
     - 7,413.8 um2
     - +21.5 ps
     - +9.2 ps
     - 26
   * - F, as D with a 40 ps margin
     - 50,842
     - 7,501.7 um2
     - +31.8 ps
     - +9.6 ps
     - 23
   * - G, as D with a lower price of area for period
     - 50,280
     - 7,552.3 um2
     - +35.7 ps
     - +7.2 ps
     - 13
   * - H, crosstalk buffering off, placer's repair kept
     - stopped at scan stitching
     - 
     - 
     - 
     - 
   * - I, crosstalk buffering off, as D
     - 43,287
     - 6,588.3 um2
     - +30.2 ps
     - +3.0 ps
     - 10
   * - J, crosstalk buffering off, as A (adopted)
     - 43,425
     - 6,569.4 um2
     - +27.4 ps
     - +9.4 ps
     - 9

A to G keep the crosstalk buffering. Where the placer makes no repair, that buffering moves to the
later repairs, which also pay heavily for near misses. In A the repair on global routes put in 6,044
buffers for eight endpoints that lacked up to 14.9 ps of the 20 ps margin. None of A to G gets under
48,000 cells. I saves 138 cells against J but needs a repair script of the top's own and leaves 3.0 ps
of hold, so J is adopted.

The top's buffers at global route:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Release 1.2
     - Adopted
   * - setup repair
     - 12,961
     - 2,001
   * - hold repair
     - 3,448
     - 3,787
   * - slew, capacitance and length limits
     - 80
     - 1,542
   * - ports
     - 505
     - 809
   * - logic rebuilt by the repairs
     - 1,445
     - 974

At the release 290 input ports led to one of the placer's buffers alone and got no port buffer of their
own, which accounts for the growth in port buffers.

J was routed to the end once. Detailed routing converged to no violation, the trace of the routed
wires found no fault, the antenna check found none and the router's check after fill none. On
extracted wires at the end, setup slack is +36.6 ps and hold slack +9.2 ps, against +36.4 and +9.7 ps
at the release.

Report lines
------------

::

    9_clock_tree     SUMMARY setup 35.6 ps, TNS 0.0 ps, hold 10.0 ps, cells 42102, area 47177.8 um2
    10_global_route  SUMMARY setup 25.9 ps, TNS 0.0 ps, hold -6.0 ps, cells 42102, area 47177.8 um2
    10_global_route  SUMMARY setup 27.4 ps, TNS 0.0 ps, hold 9.4 ps, cells 43441, area 47328.1 um2
    13_fill          SUMMARY setup 36.6 ps, TNS 0.0 ps, hold 9.2 ps, cells 43441, area 47328.1 um2
    H, 6_scan_stitch net532 is driven by rebuffer532, a INVx1_ASAP7_75t_L, not by a buffer or a tie cell

The summary's cells count the 16 tiles. The tool's own messages behind these figures are kept with the
tools.

Not checked
-----------

- No sign-off was run, and the power of the new layout was not measured.
- Crosstalk was not analysed. Edges at the tile inputs now reach 250.6 ps on global routes, and 1,940 of
  the 4,016 inputs are slower than the 71.3 ps that the crosstalk buffering aimed at, against 142.6 ps
  and 145 inputs at the release. The libraries' limit of 320 ps holds, and no slew, capacitance or fanout
  limit is broken at either corner.
- With the fast corner read beside the slow one, the placer's crosstalk buffering added 43.5% and not
  76.5%. We did not follow that up.
- The tile's flow still buffers its resets against crosstalk. The tile was not looked at.
- The hold buffers grew by 339. Their causes, mostly scan inputs and the input ports, were not worked
  on.
- The views, the hand-off folders and the equivalence of the routed netlist were not made again.
