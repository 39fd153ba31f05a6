Tile mutants on a bench that counts at a release
================================================

Cause
-----

The tile's main bench was the top-level testbench, with the tile standing as ``dut.u_tile_1_0``. The
tile's own bench was an extra bench, which the sign-off counts in a normal run but not at a release. On
the top's bench alone the control draw was 7 of 11 (63.6%), below the bar of 70%:

::

    note: all: 93.3% by the design's own bench alone, which is what binds at a release
    note: control: 63.6% by the design's own bench alone, which is what binds at a release

The four control mutants that only the tile's bench caught are the tap register's clock-gate enable
stuck at 1, ``tap_vld`` stuck at 1 in it, ``rst`` inverted in it, and ``rst`` stuck at 0 in the valid
chain. The top masks all four. Its column tap register and the tile's ``tap_vld`` come from the same
broadcast valid, and the column register also loads through the core reset, which ends one cycle before
the tile's ``rst``. The tile's tap inputs therefore always equal its tap register, outside reset and in
it. The top also holds ``win_vld`` low through the tile's reset, so the valid chain empties without its
reset. None of the four changes an output of ``satinwood_mimo``, and no top-level test can reach them.
Adding top-level tests was therefore ruled out.

Fix
---

We made the tile's own self-checking bench the tile's main bench and gave it a workload run that drives
the tile as the top does in sustained traffic.

- The case generator now also writes ``tests/cases/workload/tile_ports.hex``. For each cycle of the
  model's workload case it holds what the top delivers to tile (1, 0): the windows of symbol 0, the
  row-1 taps in use, ``tap_vld`` from the timing of each update, and the configuration. There are 1,500
  vectors with adaptation and the penalty on, then 16 drain cycles. The other case files come out
  unchanged.
- ``test=workload`` resets the tile for 8 cycles with ``win_vld`` low and the case's first taps, then
  drives the lines. Every symbol and gradient is checked against the bench's reference, and every symbol
  against the model's symbol 0 of output X. A tap bit flipped in one line of the file fails the run.
- Every run now changes the inputs a quarter period after the rising edge, as the top's registers do.

The top's bench is not kept as an extra bench. An extra bench has no setting for an instance, so a
bench of the top can't stand there, and it would add nothing. The tile's bench alone catches every
mutant that both benches caught together and covers every line and branch. The top's bench still runs
on all 16 tiles in the top's own sign-off.

The tile's power now comes from the workload run. It is 9.40 mW over the 1,385 ns of traffic, against
5.19 mW over the 2,620 ns of the top's whole workload run, about half of which is reset and ring setup.
The energy is about the same (13.02 nJ against 13.60 nJ), so the workload gives the tile the activity
that the top's run gave it. The power figure in ``runs/signoff.csv`` was renewed with the sign-off's
``--record`` on the bench and power checks. The tile's three bench rows came from the top's bench and
were removed, because the tile's bench prints no such figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - general draw, normal run
     - 29 of 30
     - 29 of 30
   * - general draw, on the main bench alone (binds at a release)
     - 28 of 30, 93.3%
     - 29 of 30, 96.7%
   * - control draw, normal run
     - 11 of 11
     - 11 of 11
   * - control draw, on the main bench alone (binds at a release)
     - 7 of 11, 63.6%
     - 11 of 11, 100%
   * - line and branch coverage, main bench alone
     - 100%, 100%
     - 100%, 100%
   * - main bench runs
     - 11
     - 4
   * - power (TT)
     - 5.19 mW
     - 9.40 mW
   * - static drop in the tile (limit 1.0%)
     - 0.27%
     - 0.51%

The control draw gives only 11 mutants that are not equivalent, so its bar of 70% needs 8 of them. With
no extra bench left, the normal run's mutant figures are those that bind at a release. The checks
``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir`` pass. The gate-level
runs pass on the synthesized and the final netlist from all four starts.

Survivor
--------

Mutant 4 of the general draw, ``stage_enable[6]`` stuck at 1, survives, as it did on both benches
before. The symbol register then loads in every cycle. The next valid symbol is the same, but after a
reset ``sym`` takes the sum that the reset's last edge left in stage 5 instead of holding its value. Only
``sym`` while ``sym_vld`` is low differs. The plan's Tile ports section does not say what ``sym`` carries
while ``sym_vld`` is low, so a bench held to the specification can't catch this mutant. A check that
``sym`` holds between valids would catch it if the specification stated that each stage register loads
only with its valid or in reset.

Not run
-------

- ``--release --only mutants`` stops with ``SIGNOFF ERROR: a release runs every check: drop --only``,
  and no whole release run was made.
- The tile's whole sign-off run was not repeated, and the top's sign-off was not run. The top counts
  every tile at the power of the tile's own run, so the top's 105 mW will rise by about 16 x 4.2 mW,
  and its static drop of 0.64% (limit 2.0%) will rise with it. The top's recorded power must then be
  renewed.
- One power and drop run read the tile's layout while another job was rewriting it, and failed with
  ``power.sources: ['M6', 1.576, 66.237] lies on no wire of VDD`` on 48,146 of the 48,434 pins. The
  power, drop and gate-level runs were repeated on copies of the final DEF, database and netlists whose
  hashes match the inputs of the tile's signed-off run.
