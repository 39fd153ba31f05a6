Tile sign-off
=============

Cause
-----

The routed tile at ``N_TAPS = 4`` (runs ``tile_n4_place`` and ``tile_route``) went through a whole
sign-off run in both modes at SS, TT and FF.

First run
---------

The first whole run passed every check but two:

::

    FAIL  mutants      1 of 2 items passed, 445 s
            fail control: 63.636 % (at least 70), 7 of 11 caught
    ERROR record       0 of 1 items passed, 0 s

The four control survivors were the tile's valid chain without its reset, and three forms of the tap
register loading in cycles without ``tap_vld``. The tile was tested only where it stands, inside the
top's bench, and the top changes the tap inputs only together with ``tap_vld`` and holds ``win_vld``
low in reset, so none of them could show at the top's ports.

Fix
---

A bench of the tile alone (``tile_tb``) drives its ports as the plan allows: tap and window inputs
that change without their valids, resets of 1 to 10 cycles with ``win_vld`` high, and configuration
changes. It predicts every symbol and gradient from the plan's formulas. It runs beside the top's bench
as the tile's second bench. It was seen to fail on copies of the RTL with the tap gate always enabled,
with ``rst`` inverted, and with the tap register not loading in reset.

The tile's IR run is now fed only where the top's M7 straps land on its M6 pins (65 points of VDD and
52 of VSS, from the top's grid over tile (1, 0)), not along the whole of every M6 strap.

Second run
----------

::

    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS mimo_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Hold slack
   * - func SS
     - +27.7 ps
     - +27.6 ps
   * - func TT
     - +276.2 ps
     - +16.1 ps
   * - func FF
     - +374.7 ps
     - +9.3 ps
   * - shift SS, TT, FF
     - +5,568 ps and more
     - +27.6, +16.1, +9.3 ps

Other figures: 11,884 placed cells at 69.1% utilization, clock skew 11.8 ps, insertion 143 ps, port
skew 4.4 ps, clock slew 23.4 ps at TT, static drop 0.27% (limit 1.0%), 5.19 mW on the top's workload,
no router violation, 12,458 markers of rules that stock blocks also break (not counted). Mutants: 29 of
30 in the general draw and 11 of 11 in the control draw. The figures are written to ``runs/signoff.csv``.

The top-level bench counts alone at a release, and on it alone the control draw is 7 of 11. The tile's
own bench does not count there.

Third run: the wider outline
----------------------------

The tile became 39.312 x 64.800 um, so that the top reaches a ratio of 2.06 within its area goal (run
``top_outline_ratio``). Its RTL is unchanged. Its own bench, ``tile_tb``, is now its main bench, with a
workload run that replays what the top feeds tile (1, 0) in the top's workload (run
``tile_release_mutants``). The IR run is fed at the landings that the top's grid over the new outline
gives: 48 points of each net, written by ``make tile-landings``. The whole run and the release run
(``signoff run signoff/mimo_tile.toml --release``, in its own folder) both give SIGNOFF PASS:

::

    SIGNOFF PASS mimo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (35.856 x 71.280 um)
     - Third run (39.312 x 64.800 um)
   * - setup, func SS
     - +27.7 ps
     - +20.9 ps
   * - hold, func FF
     - +9.3 ps
     - +8.7 ps
   * - static drop, of the tile's 1.0%
     - 0.27% at 5.2 mW
     - 0.44% at 9.3 mW
   * - mutants, general and control draws
     - 29 of 30, 11 of 11 (with the extra bench)
     - 29 of 30, 11 of 11 (main bench alone)
   * - placed cells, utilization
     - 11,884, 68.3%
     - 11,718, 67.5%

The power rose because the workload now covers only sustained traffic, where the top's bench spent half
of its run in reset and ring set-up. The whole run recorded its figures in ``runs/signoff.csv``.
