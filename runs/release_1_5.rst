Release 1.5: the full-layer revision with spare cells
=====================================================

Release 1.5 is release 1.4's function, with ECO 1 in the sources, synthesized in full and laid out anew
at both levels with spare cells (runs ``synthesis_1_5``, ``spares_1_5`` and ``layout_1_5``). This run is
the sign-off of both levels in the working build, the project's own checks, and the hand-off.

Sign-off
--------

The tile ran first, since the top's ``levels`` check needs its whole run on the same GDS. Each level ran
whole with ``--record``, since its figures moved, and then with ``--release``:

::

    SIGNOFF PASS mimo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record    (--record)
    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults           (--release)
    SIGNOFF PASS satinwood_mimo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record              (--record)
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  rtl          7 of 7 items passed, 479 s
            note: not a full proof: 773 of 26291 compare points rest on 20000 random cycles (u_correlation.corr_8[10], ...)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults                     (--release)

``files.synth`` is each level's full synthesis, against which ``equiv`` proves every output, register
and tile input. An earlier whole run of the top, on the layout made before the bench's workload gained
its snapshot reads, also passed (+28.5 ps, 149.7 mW); that layout was then rebuilt from the new workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.4
     - Tile, 1.5
     - Top, 1.4
     - Top, 1.5
   * - setup at SS, hold at FF
     - +19.8, +5.8 ps
     - +17.6, +4.1 ps
     - +32.7, +5.6 ps
     - +12.7, +6.3 ps
   * - power on the workload at TT
     - 8.012 mW
     - 7.980 mW
     - 150.47 mW
     - 148.53 mW, 20.85 of its own
   * - static IR drop
     - 0.44%
     - 0.49%
     - 1.18%
     - 1.17%
   * - placed cells
     - 11,245
     - 11,387, 160 of them spares
     - 41,020
     - 41,671, 660 of them spares
   * - mutants, general and control draws
     - 29 of 30, 11 of 11
     - 29 of 30, 11 of 11
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - latency, loop, symbols a cycle
     - 
     - 
     - 8, 17, 16
     - 8, 17, 16

The survivors are release 1.3's: tile 4, top 2, 10, 108, 109 and 110. The sign-off's clock report gives
26.2 ps of skew over the top's registers and 37.1 ps of clock slew, and its mean ``clk`` arrival at SS
is 390.1 ps.

Own checks
----------

``make signoff``'s own checks, run on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
   * - floorplan and scan targets
     - PASS, SLVT 9.4% at placement
     - PASS, SLVT 20.5%, ``clk`` chains longest 1,501, mean 1,500.5
   * - scan shift through every chain
     - PASS, 1 chain
     - PASS, 20 chains
   * - clock gating on the RTL and the mutant netlist
     - PASS, survivor 4 fails
     - PASS, survivors 10, 108 and 110 fail
   * - clock gating on the routed netlist
     - PASS, 9 gates and 8 spare gates
     - PASS
   * - spares, and the five spoiled layouts
     - PASS, each fault fails
     - PASS, each fault fails
   * - flat timing, SS setup and FF hold
     - 
     - PASS, +12.3 and +4.1 ps
   * - the tile's hold budgets
     - 
     - PASS, every pin at least 13.9 ps above (``u_tile_1_5/tap_cr[48]``)
   * - tile supply landings
     - 
     - PASS
   * - unknown state after reset, valid-chain proof and its controls
     - PASS
     - PASS

The flat check now reads the sign-off's extraction at both levels, so its +12.3 ps equals the flow's
reading of the routed top on that extraction. Its FF hold of +4.1 ps is the tile's own, inside the tile.
The edge budgets first failed at every pin: the spare flip-flops' tied clock pins gave the tiles an
infinite mean arrival. The check now leaves them out (``flow/edge_budgets.tcl``).

Hand-off
--------

``make handoff`` wrote both folders from the layouts above, and ``make handoff-read`` read each alone
in a fresh OpenROAD session. The tile reads +17.6 ps of setup at SS and +4.1 ps of hold at FF, and the
top +12.7 ps and +6.3 ps, as the sign-off does. The mean arrivals that the top's constraints count from
are 390.1, 287.9 and 229.4 ps for ``clk`` at SS, TT and FF. Across every tile's edge the read on the
tile's views lies within 5 ps of the flat read:

::

    func  SS setup 16 blocks, largest difference 1.6 ps, worst scan segment u_tile_2_3 scan_out 119.0 against 120.0 ps
    func  TT setup 16 blocks, largest difference 1.2 ps, worst scan segment u_tile_2_3 scan_out 237.8 against 238.9 ps
    func  TT hold  16 blocks, largest difference 0.7 ps, worst scan segment u_tile_1_5 scan_in 44.3 against 44.6 ps
    func  FF hold  16 blocks, largest difference 0.7 ps, worst scan segment u_tile_1_5 scan_in 26.8 against 27.1 ps
    shift SS setup 16 blocks, largest difference 1.5 ps, worst scan segment u_tile_2_3 scan_out 5570.0 against 5571.0 ps
    PASS edge agreement: the read on the blocks' views is within 5 ps of the flat read across the blocks' edges

Both levels' LEFs, written again from the new layouts, are byte for byte release 1.4's.
