Layout of release 1.5
=====================

Both levels were laid out anew from their full synthesis, with release 1.3's outlines, pin order,
channels, densities and margins, and with the spare groups inserted at the end of the electrical repair
(run ``spares_1_5``). The flow now times the routed layout on the sign-off's extraction: OpenROAD's
extractor on the filled layout's DEF feeds the last repair stage (``15_eco``), and ``final.timing``
reports each mode on both extractions.

Stages
------

Worst setup at SS and hold at FF as each stage reports them: on placement estimates up to the tree, on
global routes up to recovery, on the router's extraction at detailed route and fill, and on the
sign-off's extraction at the last stage.

.. list-table:: Tile
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
   * - clock tree
     - +21.4
     - +5.1
     - 11,385
     - 1,636.5
   * - global route and repair
     - +8.5
     - +5.3
     - 11,387
     - 1,636.6
   * - recovery
     - +9.2
     - +3.6
     - 11,387
     - 1,632.9
   * - detailed route, router's extraction
     - +8.8
     - +4.3
     - 11,387
     - 1,632.9
   * - last stage, sign-off's extraction, nothing to repair
     - +16.9
     - +4.1
     - 11,387
     - 1,632.9

.. list-table:: Top
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
   * - clock tree
     - +29.0
     - +9.1
     - 40,909
     - 47,207.3
   * - global route and repair
     - +15.3
     - -4.1
     - 41,374
     - 47,257.4
   * - recovery
     - +10.5
     - +8.5
     - 41,687
     - 47,166.5
   * - fill, router's extraction
     - +4.2
     - +7.5
     - 41,687
     - 47,166.5
   * - last stage, sign-off's extraction, nothing to repair
     - +12.3
     - +6.3
     - 41,687
     - 47,166.5

The top's areas include its 16 tiles. Global routing left 8 overflows on the top's M2 and none in the
tile, and detailed routing ended with no violation at either level. The tile added 57 hold cells (8 at
the tree, 47 on global routes, 2 at the last stage), against 31 in release 1.3 and the limit of 462.
Recovery gave 903 of the tile's cells and 9,241 of the top's a slower twin. The summary that the top's
detailed-route stage prints reads -1,262 ps of setup, as release 1.4's did (-814.6 ps). We did not
trace why; the fill stage's extraction of the same wires reads +4.2 ps, and no stage takes a decision on
the former.

Extraction
----------

.. list-table:: Worst setup at SS and hold at FF, ``func`` mode
   :header-rows: 1

   * - Reading
     - Tile
     - Top
   * - the flow, router's extraction
     - +8.8, +4.3 ps
     - +4.2, +7.5 ps
   * - the flow, sign-off's extraction
     - +16.9, +4.1 ps
     - +12.3, +6.3 ps
   * - the sign-off
     - +17.6, +4.1 ps
     - +12.7, +6.3 ps

The router's extraction reads 8.1 ps less setup at both levels, near the 7 ps that the review of
release 1.4 found. On
the sign-off's extraction the flow lies within 0.7 ps of the sign-off in the tile and 0.4 ps at the top;
the rest is the sign-off's own timer. The router's extraction reads the top's hold 1.2 ps better, so a
hold repair on it would have been the more optimistic one. The last stage found nothing to repair at
either level (margins of 3 ps of hold in the tile and 6 ps at the top).

The top's setup
---------------

The top's worst paths end in the correlation's products, ``u_correlation.rho[31]`` at +12.7 ps at the
sign-off, which synthesis builds in a structure other than release 1.3's. The first layout of release
1.5, before the bench's workload gained its snapshot reads, met +28.5 ps at the sign-off with 149.7 mW.
The workload's new ring words change the port dump that placement prices, and the layout with them
reads +12.7 ps and 148.53 mW. No repair was spent on the difference, since both meet the specification's
limit.

Update loop
-----------

``make update-loop`` reads the routed top at SS on the sign-off's extraction:

::

    UPDATE LOOP layout: setup 12.3 ps
    UPDATE LOOP accumulator outputs: setup 48.5 ps at u_tap_accumulators.accumulators[145]$_DFFE_PP_/QN (256 pins)
    UPDATE LOOP accumulator inputs: setup 32.0 ps at u_tap_accumulators.accumulators[72]$_DFFE_PP_/D (256 pins)
    UPDATE LOOP flag input: setup 341.4 ps at u_tap_accumulators.saturated$_DFFE_PP_/D (1 pins)

The loop keeps +32.0 ps into the accumulators and +48.5 ps through their outputs, against release 1.4's
+58.9 ps through the outputs. The flag's compare gates sit beside the accumulators that they read
(an AND4 and an OR5 load the output of ``accumulators[193]``, for one), and the flag's input keeps
+341 ps, so the compare stays where release 1.4 put it, on the accumulators' outputs.

In the first layout of release 1.5 the worst path through the outputs started at
``accumulators[193]``, whose output carried 18.3 fF and took 121 ps to switch: besides the update's
inverter and the compare's two gates, its net ran 100 um north as the scan link to
``u_reset_ctrl.u_rst_sync.first_stage`` in the north strip. The chain's order by clock leaf puts such a
link wherever two leaves meet. That path met timing at +39.3 ps, so no repair buffered it, and it was
left as it is.
