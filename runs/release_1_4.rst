Release 1.4: release 1.3 with ECO 1
===================================

Release 1.4 is release 1.3's tile and routed top with ECO 1, the saturation flag read at
``SNAPSHOT_FLAGS`` (offset 0x012). The ECO's review, stage and proof have records of their own (runs
``eco1_review``, ``eco1_stage`` and ``eco1_equivalence``). This run is the sign-off of the three
configurations in the working build, and the project's own checks on the ECO'd top.

Sign-off
--------

``signoff/satinwood_mimo_eco1.toml`` includes the specification's limits of the top unchanged, takes the
patched sources of ``build/eco1/src`` for its design and bench, and sets a ``[frozen]`` table against
release 1.3's routed top. Its first whole run (``eco1_w1``), before the bench's patch, passed every
check of the layout, timing and power, and failed only the bench's runs: the unpatched bench still
expected 0x012 to read as unmapped. With the patched bench:

::

    SIGNOFF PASS satinwood_mimo_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record    (--record)
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  frozen       9 of 9 items passed, 227 s
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  rtl          7 of 7 items passed, 462 s
            note: not a full proof: 775 of 26291 compare points rest on 20000 random cycles (u_correlation.corr_8[10], ...)
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS satinwood_mimo_eco1: 31 passed; not applicable: antenna, rebuilt, faults    (--release)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup at SS, hold at FF
     - +33.0 ps, +5.2 ps
     - +32.7 ps, +5.6 ps
   * - power on the workload at TT
     - 150.45 mW
     - 150.47 mW
   * - static IR drop
     - 1.18%
     - 1.18%
   * - clock skew, clock slew at TT
     - 23.0 ps, 32.8 ps
     - 23.0 ps, 32.8 ps
   * - the top's own placed cells, registers
     - 40,803, 7,315
     - 41,020, 7,317
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 225, 8, 0, 0; 675 of 48,706
   * - mutants, general and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The survivors are those of release 1.3 (tile 4, top 2, 10, 108, 109 and 110); no mutant of the draw fell
in the flag's logic. The ``rtl`` check leaves the same products of the correlation to random runs as in
release 1.3 (771 points then).

Release 1.3's configurations, on the tile and top that ``make`` rebuilds unchanged:

::

    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both are ``--release`` runs. The whole runs without it passed in the fresh clone (run
``make_signoff_1_4``). The top's configuration now takes its modes, macro and crossings from a file
that it shares with the ECO's, and its figures equal release 1.3's record: setup +33.0 ps, hold
+5.2 ps, power 150.45 mW.

The project's own checks
------------------------

On the ECO'd top (``make signoff-eco1``), in the working build:

- floorplan and scan targets: PASS, chain 4 now 1,503 flip-flops long against a mean of 1,500.5
  (limit 1,650.5), SLVT 9.6% of the routed top's 41,020 cells;
- scan shift through all 20 chains: PASS. Its first run failed on a listing that the stage had written
  with two indexes out of order, which the stage then wrote right;
- clock gating on the routed netlist: PASS, 200 gates;
- flat timing across both levels, on the router's extraction: PASS, +12.8 ps of setup at SS and
  +3.0 ps of hold at FF (release 1.3: +12.8 and +2.9);
- clock report: 7,133 top registers at SS with 360.5 to 384.7 ps of insertion;
- the tile's hold budgets at the ECO'd top: PASS, every pin at least 18.8 ps above its budget;
- clock gating of the patched RTL and of the sign-off's mutant netlist of the ECO's draw: PASS, all nine
  runs as listed, with mutants 10, 110 and 108 failing as on release 1.3;
- unknown state after reset, the patched RTL and the tile's netlist from an unknown state: PASS.

Hand-off
--------

``make handoff LEVEL=satinwood_mimo`` wrote the top's folder from the ECO'd layout. Its LEF equals
release 1.3's byte for byte, and its mean clock arrivals at SS, TT and FF are 373.2, 275.0 and
219.1 ps for ``clk`` (release 1.3: 370.6, 272.6 and 216.8). ``make handoff-read LEVEL=satinwood_mimo``
read it alone at each corner and mode, with setup and hold equal to the sign-off's (+32.7 ps at SS,
+5.6 ps at FF), and flat beside the tile's folder: +19.8 ps of setup at SS and +5.6 ps of hold at FF.
Across the tiles' edges the read on the tile's views lies within 1.6 ps of the flat read at SS setup,
1.1 ps at TT setup, 0.8 ps at TT hold and 0.6 ps at FF hold, in both modes::

    func  SS setup 16 blocks, largest difference 1.6 ps, worst scan segment u_tile_2_5 scan_out 128.0 against 129.4 ps
    func  FF hold  16 blocks, largest difference 0.6 ps, worst scan segment u_tile_2_2 scan_in 34.7 against 35.3 ps
    PASS edge agreement: the read on the blocks' views is within 5 ps of the flat read across the blocks' edges

What was not run
----------------

The tile was not laid out again: its layout, views and hand-off are release 1.3's.
