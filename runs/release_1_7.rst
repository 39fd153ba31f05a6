Release 1.7: sign-off at both clocks
====================================

Release 1.7's layouts (run ``grade_layout``, attempt a2) were signed off as four configurations, each
in a whole run with ``--record`` and then with ``--release``: the tile and the top at the 1.2 GHz
grade's 833 ps (``mimo_tile_1200``, ``satinwood_mimo_1200``) and the same layouts at 909 ps
(``mimo_tile``, ``satinwood_mimo``). The working build is that of commit ``040c17f``, whose sources and
flow the later commits leave as they are.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile at 833 ps
     - Tile at 909 ps
     - Top at 833 ps
     - Top at 909 ps
   * - verdict, whole run with ``--record``
     - PASS
     - PASS
     - PASS
     - PASS
   * - verdict with ``--release``
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup at SS with OCV
     - +18.6 ps
     - +94.6 ps
     - +18.4 ps
     - +94.4 ps
   * - hold, worst of SS, TT and FF
     - +2.4 ps (FF)
     - +2.4 ps (FF)
     - +3.1 ps
     - +3.1 ps
   * - power at TT on the bench's workload
     - 9.007 mW
     - 8.255 mW
     - 167.26 mW, tiles 144.11 mW
     - 154.06 mW, tiles 132.08 mW
   * - static IR drop
     - 0.46%
     - 0.43%
     - 1.32%
     - 1.21%
   * - mutants, general and control draws
     - 29 of 30, 11 of 11
     - 29 of 30, 11 of 11
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - latency, loop, symbols a cycle
     - 
     - 
     - 8, 17, 16
     - 8, 17, 16
   * - placed cells, cell area
     - 11,482, 1,656.6 um2
     - the same
     - 43,878 own, 6,704.1 um2
     - the same
   * - die area
     - 2,547.4 um2
     - the same
     - 86,607.5 um2
     - the same

The top's worst setup path at SS runs from the output stage's symbol register of column 3 into the
correlation's stage-8 products (``column_y[13]`` to ``u_correlation/corr_8[26]``), and its worst hold
from ``in_x[118]`` into its input register. The tile's worst setup path is in the gradient unit. Equiv
proves each layout against the full synthesis of its RTL, the top with the correlation kept as a module;
the tile and the top leave 413 and 768 compare points of the RTL check on random cycles, as the sign-off
notes. The grade's top counts each tile with its own run at 833 ps, 9.007 mW; the 909 ps top with the
tile's run at 909 ps. Between the clocks the top's energy on the workload is the same, 429.5 nJ, so power
follows the clock but for 0.10 mW of leakage.

Before these, a first whole run of the grade's top failed its crossings check on one unlisted crossing,
ECO 2's copy of ``HELD`` into the ring's read data, which release 1.6's configuration had named by its
spare. Its entry was added. An earlier partial run counted the grade's tiles with the tile's 909 ps
power, since both tops read the tile's sign-off under the same name; each top now names its own tile
run.

Extraction
----------

The flow times the routed layout on the router's extraction and on the sign-off's extractor, and its last
stage repairs on the latter. On these layouts it found nothing to repair at either level: no setup miss,
and hold above its margins of 3 ps in the tile and 6 ps at the top.

.. list-table::
   :header-rows: 1

   * - Level, setup / hold at 833 ps
     - Router's extraction
     - Sign-off's extractor in the flow
     - Sign-off
   * - tile
     - +13.1 / +4.3 ps
     - +18.4 / +3.7 ps
     - +18.6 / +2.4 ps
   * - top
     - +10.2 / +6.8 ps
     - +18.2 / +6.3 ps
     - +18.4 / +3.1 ps

As in release 1.5, the router's extraction reads about 5 to 8 ps less setup, and the flow's reading on the
sign-off's extractor lies within 0.2 ps of the sign-off's setup. The sign-off reads hold up to 3.2 ps
below the flow at the top, on ``in_x[118]``, a port path at SS that the flow's repair passes at its own
figure.

Own checks
----------

Every check of ``make signoff`` passed on the working build:

- tile: floorplan (start 63.2%, SLVT 16.5% at placement), scan shift through its chain, clock gating on
  the RTL, the mutant netlist and the routed netlist, spares (worst 21.84 um against 30 um) and their five
  spoiled layouts;
- top: floorplan (chain balance: 19 ``clk`` chains, longest 1,501, mean 1,500.6; SLVT 25.2% at placement),
  scan shift through 20 chains, scan links (every chain leaves the north strip once, longest link
  103.8 um), clock gating on the RTL, the mutant netlist (survivors 10 and 0 must fail) and the routed
  netlist, the clock report, spares (worst 41.45 um against 50 um, 1.36% of own cell area) and their
  spoiled layouts, the update loop (+28.1 ps into the accumulators, +63.7 ps through them, +267.2 ps into
  the flag), the tile's supply landings;
- flat timing at both clocks: +18.2 ps setup at 833 ps and +94.2 ps at 909 ps at SS, +1.8 ps hold at FF,
  both modes; edge budgets at both clocks, every tile pin at least 12.0 ps above its budget;
- the unknown state after reset, the directed test and its two faults, the proofs of the valid-chain
  survivor and their bad inputs.

Hand-off
--------

``make handoff`` and ``make handoff-read`` ran for both levels at both clocks. The read on the tile's views
lies within 3.1 ps of flat timing across every tile's edge at SS setup, 1.2 ps at TT setup, 0.8 ps at TT
hold and 0.7 ps at FF hold, in both modes and at both clocks, against the 5 ps limit.

Not checked
-----------

- The hand-off at 909 ps was read with the same layout and views as at 833 ps; only its constraints differ.
- The sign-off's mutant draws are those of the sign-off's own seed on this RTL; the top's survivors 2 and 10
  are release 1.6's survivors of its draw on the same RTL, settled as before.
