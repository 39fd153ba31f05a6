Top sign-off
============

Cause
-----

The routed top with its fenced spine (run ``top_route_n4``) went through a whole sign-off run in both
modes at SS, TT and FF, after the tile had passed its own (run ``signoff_tile``).

First run
---------

Of 33 checks, 25 passed. Four failed, and the record had no row yet:

::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 342 crossings with no [[crossing]] entry
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 1 cells differ between the GDS and the database: mimo_tile is not drawn
            as in its library
    FAIL  drc          2 of 10 items passed
            fail rule/M2.A.1: 5840 of 'Min. area of M2 : 504nm2' ... stock blocks have none
            (and M2.S.2, M2.S.6, M3.A.1, M3.S.6, M5.S.2, M5.W.5)
    FAIL  levels       0 of 1 items passed
            fail mimo_tile: build/signoff/mimo_tile/report.json says FAIL

Diagnosis and fixes
-------------------

- The GDS merge copied only the shapes of the tile's tree into the tile's cell, so the tile in the top's
  GDS had its wires but none of its standard cells. Every wire end then broke an area or spacing rule,
  and the tile was unlike its own GDS. The merge now reads the tile's GDS over its abstract, cells and
  instances alike, after checking that every shared cell is drawn alike.
- The crossings had no entries yet. The configuration now names each: the handshakes' request and
  acknowledge and each domain's reset through synchronizers, the reset pins into their synchronizers,
  and the configuration, action and snapshot words qualified by their handshakes.
- Chain 19 holds ``ring_clk`` registers, but its scan ports were timed on ``clk``, which made its last
  flip-flop a crossing to ``scan_out[19]``. Its ports are now timed on ``ring_clk``. A first try named
  the other chains' ports by a pattern that matched no bit of the scan buses, which left the tiles' scan
  inputs without a delay (16 unlisted crossings in the second run, stopped there). They are now named
  one by one.
- The tile passed once its own bench joined the top's (run ``signoff_tile``).

The top was rebuilt from synthesis with these constraints.

Final run
---------

::

    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Hold slack
   * - func SS
     - +48.6 ps
     - +18.9 ps
   * - func TT
     - +263.9 ps
     - +15.9 ps
   * - func FF
     - +323.3 ps
     - +8.9 ps
   * - shift SS, TT, FF
     - +5,341 ps and more
     - +18.9, +15.9, +8.9 ps

Other figures: 45,126 placed cells of the top's own at 55.1% of the core with the tiles, 191,921
synthesized cells over both levels, clock skew 25.6 ps and insertion 352 ps at the top's registers,
port skew 9.7 ps, clock slew 29.4 ps at TT, static drop 0.64% (limit 2.0%) fed at the bump points on
M9, 105 mW on the workload, no router violation, and 172,438 markers of rules that stock blocks also
break (not counted). The figures are written to ``runs/signoff.csv``.

The slack is timed against the tile's Liberty views. Flat timing with every tile's netlist and
parasitics is the project's own check (run ``netlist_checks``).

The detailed-route stage's own summary reads setup -642 ps. That stage frees ``scan_en`` for repair, as
the earlier stages do, so its report times the scan enable's tree from its port to every SE pin and tile
at the 909 ps clock, which no mode asks for. Read again on that stage's database with ``scan_en`` free,
the worst endpoints are ``u_tile_1_0/scan_en`` at -467.9 ps and the SE pins of the ring node at
-424 ps. The fill stage and the sign-off time ``func`` with ``scan_en`` at 0 and ``shift`` at 10 ns,
and both meet.

Run on the final layout
-----------------------

The top was laid out again after the penalty change, on the 422.064 x 205.200 um outline with the wider
tile (runs ``top_outline_ratio`` and ``top_penalty_route``), with the balanced scan chains. The first
whole run of that layout (``top_penalty_margin``) failed the port buffer rule and the deck's rule
V0.M1.AUX.3, both fixed in the flow as run ``top_penalty_route`` records. The run on the final layout
gives:

::

    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run (394.416 x 220.320 um)
     - Final layout (422.064 x 205.200 um)
   * - setup, func SS
     - +48.6 ps
     - +45.4 ps
   * - hold, func FF
     - +8.9 ps
     - +9.1 ps
   * - static drop, of the top's 2.0%
     - 0.64% at 105 mW
     - 1.38% at 175.5 mW
   * - top's own cells, synthesized and placed
     - 29,590, 45,126
     - 34,355, 53,010
   * - clock skew over the top's registers
     - 25.6 ps
     - 35.5 ps
   * - mutants, general and control draws
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The power rose with the tiles' own runs, 9.3 mW each, which now come from the tile's sustained workload.
The release run (``signoff run signoff/satinwood_mimo.toml --release``) is recorded in run
``release_1_0``.
