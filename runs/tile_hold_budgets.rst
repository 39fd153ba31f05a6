The tile's hold budgets from the routed top
===========================================

Cause
-----

Until this run the tile's constraints gave every port a hold budget of ``-min 0``, counted from the
tile's mean clock arrival: an input could change at that arrival, and an output had to hold until it.
Release 1.3's first sign-off still had 191 of the tile's 197 hold cells on its inputs, while flat timing
at FF read 38 to 41 ps of hold across the tiles' edges. The release notes held the budgets at 0 because
the tile's sign-off configuration gives ``input_ns = [0.0, ...]``, which the sign-off reads as "the
SDC's ``-min`` is at most 0". That reading put the cause in the wrong place: those port entries are the
project's own, in ``signoff/mimo_tile.toml``, and not among the specification's locked tile limits,
which hold no port entry. The requirements leave the tile's port budgets to the project.

Measurement
-----------

``flow/edge_budgets.tcl`` reads the flat top, the tile's routed netlist and parasitics in each of its
16 places, in one session for each corner and mode. For each tile pin it writes:

- at an input, the earliest arrival of its data at the pin, less the mean early clock arrival at that
  tile's registers: the ``-min`` input delay that the pin sees;
- at an output, the ``-min`` output delay that gives the tile alone the hold slack that the flat top has
  through the pin: the flat slack, plus the 8 ps of hold uncertainty that both count, less the pin's
  arrival from the same clock.

We ran it on the routed layouts of release 1.2 (kept from its sign-off) and of release 1.3's first
sign-off, at SS and FF in ``func`` and at FF in ``shift``. Both modes read the same figures: case
analysis on ``scan_en`` moves no arrival at a tile pin. The earliest figure of each port group, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - 1.2, FF
     - 1.3, FF
     - 1.2, SS
     - 1.3, SS
   * - ``tap_co``, ``tap_cr``
     - 31.1
     - 36.0
     - 65.4
     - 70.4
   * - ``scan_in``
     - 36.8
     - 42.9
     - 73.8
     - 83.8
   * - ``rst``
     - 46.3
     - 47.0
     - 93.5
     - 93.3
   * - ``win_*``
     - 47.3
     - 53.3
     - 91.8
     - 100.4
   * - ``cfg_*``
     - 44.7
     - 69.1
     - 94.1
     - 142.4
   * - ``sym``, ``sym_vld``
     - -34.8
     - -27.9
     - -54.6
     - -51.3
   * - ``grd_*``
     - -6.3
     - -12.3
     - -14.1
     - -15.1
   * - ``scan_out``
     - 12.0
     - -2.5
     - 18.6
     - -6.0

``scan_en`` is held by case analysis in both modes, so no timed path crosses it. ``sym_vld`` of all 16
tiles and ``grd_vld`` of 15 drive nothing at the top. The outputs' figures are negative because the top
clocks the registers that capture them later than the tiles' registers.

Budgets
-------

Each budget is the earliest figure of its group at FF over both layouts, less 15 ps, rounded down to
5 ps. The margin is the most that a group's earliest figure moved between the two layouts (``scan_out``,
from 12.0 to -2.5 ps). The SS figures lie further from the budgets in every group but the symbols,
whose SS figure of -54.6 ps the tile meets with its own slow outputs (at least 158 ps from the clock).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - every input but ``scan_en``
     - ``-min 15``
   * - ``sym``, ``sym_vld``
     - ``-min -50``
   * - ``grd_*``
     - ``-min -30``
   * - ``scan_out``
     - ``-min -20``
   * - ``scan_en``
     - ``-min 0``

The constraints of both modes give them as variables, with the derivation beside them; the tile's
sign-off configuration takes the inputs' first figure of 0.015 ns. ``make edge-budgets`` at the top runs
the measurement at FF in both modes and fails where a pin reads less than its budget
(``scripts/edge_budgets.py``). With ``EDGE_FAULT=tests/cases/edge_faults/late_inputs.sed``, which
raises the input budget to 60 ps, it failed as it should::

    func   input_min         60.0      34.0     -26.0  u_tile_1_4/tap_cr[40]  BELOW THE BUDGET
    edge budgets: FAIL: a tile pin reads less than its budget

Results
-------

The tile was rebuilt with the budgets and the power-weighted synthesis of run ``synthesis_power``
together, so the counts below carry both changes.

.. list-table::
   :header-rows: 1

   * - Tile, final layout
     - Release 1.3, first sign-off
     - With the budgets
   * - cells that hold repair added
     - 197
     - 31
   * - port buffers that hold repair made delay cells
     - 72
     - 167
   * - delay cells in all
     - 258
     - 177

Most of the hold repair now lies in the input buffers that the flow puts at every port: hold repair
makes them the kit's delay cells, where it added cells before. An input's register takes its clock up
to 13 ps after the tile's mean arrival, and with the 8 ps of uncertainty, the register's hold time of
about 4 ps and the flow's 5 ps margin, a port that drives a register straight needs some 10 ps more
than the 15 ps budget and its port buffer give. For example, at FF ``tap_cr[43]`` arrives at 89.1 ps
(the reference register's early clock of 74.1 ps plus 15), passes its port buffer in 14.1 ps, and meets
its register's requirement of 99.3 ps with 6.2 ps to spare.

The rebuilt top, timed flat with the rebuilt tile at FF in both modes, reads at least 16.9 ps above
every budget (``make edge-budgets``), and its hold across the tiles' edges is +25.3 ps into the tiles
and +44.9 ps out of them (``make flat-timing``, run ``release_1_3_weighted``)::

    func   input_min         15.0      34.2      19.2  u_tile_2_5/tap_cr[24]
    func   symbol_min       -50.0     -30.1      19.9  u_tile_2_4/sym[6]
    func   gradient_min     -30.0     -13.1      16.9  u_tile_1_3/grd_cr[16]
    func   scan_out_min     -20.0      -2.5      17.5  u_tile_1_4/scan_out

What was not run
----------------

- A tile with the budgets and the netlist of release 1.3, which would separate the two changes.
- Budgets at TT, which the sign-off does not time for hold.
