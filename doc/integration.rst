Satinwood-MIMO integration notes
================================

The block is handed over as a hard macro, ``satinwood_mimo``, which holds 16 copies of the hardened
tile ``mimo_tile``. The chip places the top only, and the tile's views come along for flows that open
the top's layout. ``make handoff LEVEL=mimo_tile`` and then ``make handoff LEVEL=satinwood_mimo`` write
each level's views to ``build/handoff/<level>``: the tile's from release 1.5's layout, which release 1.6
keeps, and the top's from release 1.6's ECO'd layout. Each figure below names the run that gave it.

Release 1.7
-----------

Release 1.7 is the 1.2 GHz speed grade of release 1.6's function: the same function cycle for cycle,
with both levels synthesized and laid out anew at 833 ps, and the same layouts signed off at 1.1 GHz as
well (plan, section "1.2 GHz grade"). For the integrator:

- Ports, pins, pin order, outlines and power layers of both levels are release 1.6's, so the block drops
  into the same slot. The LEF of each level is written again from its new layout.
- Every other view is new: GDS, netlist, SPEF, Liberty and constraints.
- The views are the same at both clocks: the Liberty files hold arcs, not the clock. The hand-off has a
  folder for each clock, ``build/handoff/<level>_1200`` at 833 ps and ``build/handoff/<level>`` at
  909 ps, with the same layout, views and parasitics and each clock's constraints.
- The top's port budgets are the same in ps at both clocks: samples 320 ps in, symbols 360 ps out,
  the ring 4 ns. The resets and the crossings are bounded to one cycle of ``clk``, 833 ps at the grade.
- Register map, resets and the ring protocol are release 1.6's; ECO 2's hold on saturation is part of the
  sources. The core reset's minimum of 64 ``clk`` cycles holds at both clocks.
- The correlation is a module of its own in the synthesized netlist, so its cells are named
  ``u_correlation/`` in the top's netlist and layout.
- Each top scan chain takes its north strip registers first, so the chains' orders differ from release
  1.6's. Chain lengths and ports are unchanged in number: 20 chains, the ``clk`` chains 1,500 or 1,501
  long and the ``ring_clk`` chain 186.

Release 1.6
-----------

Release 1.6 is release 1.5 with ECO 2, the hold on saturation, made in metal and vias only (interface
specification, section "Hold on saturation"). For the integrator:

- Register bits: ``CTRL`` bit 2 ``HOLD_ON_SATURATION`` (read-write, reset 0) and ``SNAPSHOT_FLAGS`` bit 1
  ``HELD`` (read-only, read as bit 0 is). Before release 1.6 ``CTRL`` ignored bit 2, so software written
  for release 1.5 must write it as 0, or it arms the hold.
- Views: the tile's views are release 1.5's, byte for byte. The top's LEF is release 1.5's byte for byte:
  the same ports, pin shapes, pin order, outline and power layers. The top's GDS, netlist, SPEF, Liberty
  and constraints are new, since wires changed.
- Pins: the same, with the same timing budgets.
- Masks: ECO 2 changes M1 to M7 and V1 to V6, and M1 only in the pads of new V1 vias. No base layer
  changes (wells, diffusion, gate, implants, contacts, cell markers), and neither do V7, M8, V8 and M9,
  which carry the power grid (run ``eco2_stage``).
- Spares: ECO 2 uses 19 of the top's 627 spare cells, in groups g29 (9), g26 (6), g18 (3) and g11 (1).
  The used spares are connected, so a lint of the hand-off netlist lists 608 unloaded spare outputs at
  the top, against 627 before. Five used spare flip-flops are now in scan chains 4, 17 and 19, and on
  the clock tree; the other 61 stay off both.

Release 1.5
-----------

Release 1.5 is a full-layer revision with the function of release 1.4: ECO 1's register
``SNAPSHOT_FLAGS`` (offset 0x012, interface specification, section "Saturation flag") is now part of
the sources, and both levels were synthesized and laid out anew from them. For the integrator:

- The ports, the pin shapes, the pin order, the outlines and the power layers of both levels are those
  of releases 1.3 and 1.4. The LEF of each level, written again from its new layout, is byte for byte
  release 1.4's (run ``release_1_5``).
- Every other view is new: GDS, netlist, SPEF, Liberty and constraints. The figures below are those of
  release 1.5.
- Both levels hold spare cells, in groups of 19 cells with one tie cell each (8 groups in the tile, 33
  at the top; plan, section "Spare cells"). They are the block's own. Their inputs are tied low inside
  the block and their outputs are open, so a lint of the hand-off netlist lists 627 unloaded outputs at
  the top and 152 in each tile: these are the spares, named ``spare_g<n>_<k>``, with their ties
  ``spare_g<n>_tie``. No spare is in a scan chain or on a clock tree. They stay in the layout and in the
  netlist that LVS compares, and they add 1.3% of cell area in the tile and 1.4% at the top, and a
  little leakage, which the power figures include.
- A read of 0x012 follows the rule of ``TAP_READ``: software that polls the ring must expect the answer
  not-ready there before the first snapshot. Release 1.3 answered it as an unmapped address.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - layout
     - ``final.gds``
     - the routed DEF merged with the kit's cell layouts and, at the top, the tile's GDS, with the
       pin shapes copied from datatype 251 to datatype 0
   * - abstract
     - ``<level>.lef``
     - from the routed layout, with the layers in use blocked over the whole die
   * - timing
     - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one session per corner, from the ``func`` constraints without the port drivers and with
       ``scan_en`` left free, so that each view serves both modes, on the parasitics of the SPEF below
   * - netlist
     - ``final.v``
     - the routed netlist with all instances, fill and tap cells included, and the top's tiles as
       instances of ``mimo_tile``
   * - parasitics
     - ``<level>.spef``
     - extracted from the routed DEF by OpenROAD with the kit's rules and via resistances, as the
       sign-off extracts
   * - constraints
     - ``<level>.<mode>.<corner>.sdc``
     - the ``func`` and ``shift`` constraints at SS, TT and FF, written from the routed layout

The top's outline is 422.064 x 205.200 um, with its signal pins on M4 to M7 and its supply pins on
M9, and the tile's is 39.312 x 64.800 um, with its signal pins on M3 and M5 and its supply pins on M6
(runs ``signoff_top`` and ``signoff_tile``). The kit's extraction rules hold one model, so one SPEF
serves all three corners. The sign-off's
files of the three corners are identical as well. The timing views carry each clock's clock tree
path, against which a chip's tree can balance.

Each corner has one timing view for both modes. It was written with ``scan_en`` free, so besides the
``func`` arcs it holds setup and hold at every ``scan_in`` and at ``scan_en`` against the rising edge of
the chain's clock, and the delay from that edge to every ``scan_out``. No arc depends on the state of
``scan_en``, because every clock gate passes the clock in both states and the scan inputs have their own
setup and hold at the flip-flops. An integrator loads the same view in both modes:

- in ``func``, with ``scan_en`` at 0 by case analysis, the scan ports are timed against the budgets
  below like the samples and symbols;
- in ``shift``, with ``scan_en`` at 1 and both clocks at 10 ns, the ``scan_in`` and ``scan_out`` arcs time
  the chains into and out of the block. At the top the same arcs of the tile's view time each chain's
  crossing from the top's segment into the tile and out of it to the port.

The ``scan_en`` arcs time a change of ``scan_en`` itself, between shift and capture. Capture is not one
of the modes signed off here.

Constraints
-----------

The flow's constraints count each port budget from the mean clock arrival at the block's
registers through a helper of the sign-off command. The hand-off files need nothing but the views and
the kit. They were written from the routed layout, one session per mode and corner, and each holds one
corner, which its first line names. Every port delay is a number of that corner. The timer counts a
budget from the register nearest the mean arrival, at its late arrival for a ``-max`` delay and its
early arrival for a ``-min`` delay, with the 5% derates. An input delay is therefore the budget plus
that arrival, and an output delay the budget less it. Each file names its register and both arrivals
in a comment. The clocks are propagated, and the exceptions keep their reasons.

.. list-table:: Mean clock arrival at the registers, in ps (run ``release_1_7``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk`` at the top
     - 360.4
     - 265.9
     - 212.3
   * - ``ring_clk`` at the top
     - 180.8
     - 133.6
     - 106.9
   * - ``clk`` in the tile
     - 136.8
     - 99.9
     - 78.9

For example the samples' ``-max`` input delay at SS is 320 + 385.7 = 705.7 ps, from the late arrival at
the register nearest the mean. The arrivals are the same at both clocks, since the layout is one.

The budgets in ``func`` mode, in ps, counted from the mean arrival of the clock given:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``in_vld``, ``in_x``, ``in_y``
     - ``clk``
     - 320, 0
     - 
   * - ``out_vld``, ``out_x``, ``out_y``
     - ``clk``
     - 
     - 360, 0
   * - ``scan_en``, ``scan_in[0]`` to ``[18]``, ``scan_out[0]`` to ``[18]``
     - ``clk``
     - 320, 0
     - 360, 0
   * - ``ring_id``, ``ring_i_*``, ``ring_o_*``
     - ``ring_clk``
     - 4,000, 0
     - 4,000, 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 320, 0
     - 360, 0
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most one ``clk`` cycle (833 or 909) to the synchronizers, no hold
     - 

The input budget assumes the CD compensation block abuts the west edge, and the output budget that
carrier recovery takes the symbols. In ``shift`` mode both clocks run at 10 ns, ``scan_en`` is held at
1, each port has 4,000 ps each way on the clock that it has in ``func`` mode, and the resets are
bounded to 10 ns. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and each output has 4 fF of load.
The crossings between ``clk`` and ``ring_clk`` are bounded to one cycle of ``clk`` and have no hold
check, because their handshakes hold the words.

Inside the top, the tile's budgets count from the tile's mean arrival: 150 ps into the tile from
the spine's registers, 150 ps for the symbols and 400 ps for the gradients, which pass the first adder
of the tree before their register.

For hold, the tile's budgets come from the routed top. ``make edge-budgets`` at the top reads the
flat top at FF in both modes and gives, at each of the 16 tiles' pins, the earliest input arrival and
the ``-min`` output delay that the flat hold slack through the pin stands for, both from the mean
early clock arrival at that tile's registers. The budgets are the earliest such figures on the grade's
first routed top, less 15 ps, the most that a port group's earliest figure moved between the layouts of
releases 1.2 and 1.3, rounded down to 5 ps. Hold does not depend on the period, so both clocks take the
same budgets. The tile's constraints give the figures beside them.

.. list-table:: The tile's hold budgets, in ps from its mean clock arrival, both modes and both clocks
   :header-rows: 1

   * - Ports
     - Earliest figure
     - Budget
   * - inputs but ``scan_en``
     - 29.4 (``tap_cr``)
     - ``-min 10``: an input may change 10 ps after the tile's clock
   * - ``sym_vld``, ``sym``
     - -27.6
     - ``-min -45``: the tile holds them 45 ps past its clock
   * - ``grd_vld``, ``grd_co``, ``grd_cr``
     - -5.3 (``grd_co``)
     - ``-min -25``
   * - ``scan_out``
     - -2.5
     - ``-min -20``
   * - ``scan_en``
     - held by case analysis
     - ``-min 0``

The tile's views assume these budgets at its ports: they time the tile's own paths, and its flow meets
hold against the budgets with 5 ps of margin. The symbols' budget is negative because the top clocks
its collection registers later than the tiles' registers. A top that places the tile must give each
input at least 10 ps after the tile's mean clock arrival and capture the outputs within the budgets;
``make edge-budgets`` fails where a pin of the routed top reads less than its budget.

We read the top's folder in a fresh OpenROAD session with only the tile's LEF and Liberty beside it
(runs ``handoff_read``, ``handoff_read_tt``, ``release_1_3_views``, ``release_1_4``, ``release_1_5`` and
``release_1_7``), at each clock with that clock's folders. In release 1.7 the tile's setup and hold in
both modes at SS, TT and FF equal the sign-off's figures to within 0.001 ps, and so does the top's setup
at SS. On the top's sample inputs the read differs from the sign-off: hold on ``in_x[118]`` reads
3.7, 2.8 and 0.3 ps at SS, TT and FF against the sign-off's 10.0, 6.1 and 3.1 ps, and setup from
``in_vld`` reads 6.1 and 4.9 ps more at TT and FF, at both clocks. Release 1.5's read agreed within
0.001 ps everywhere; the cause of the difference was not traced. OpenSTA passes no clock edge through the kit's clock gates while ``SE`` is held at 1, so in
``shift`` mode it leaves the registers behind them unconstrained. The read therefore takes a run-time
copy of the kit's sequential library without the ``when`` condition of the gate's clock arc, as the
sign-off does. With the library as shipped, shift hold reads 2 to 14 ps too well.

The same folders were also read flat in OpenSTA, with the tile's hand-off netlist and SPEF in each of
its 16 places. Across every tile's edge, the chain segments through ``scan_in`` and ``scan_out``
included, the read on the tile's views lies within 3.1 ps of the flat read at SS setup, 1.2 ps at TT
setup, 0.8 ps at TT hold and 0.7 ps at FF hold, in both modes and at both clocks (run ``release_1_7``).
The views are written on the same SPEF that the folder holds. Written on the router's own extraction,
which reads 2 to 3% more capacitance, they lay up to 8.8 ps from flat timing (run ``edge_agreement``): a
flow that rewrites the views should keep them on the sign-off's parasitics. Flat, the top gives +18.2 ps
of setup at SS at 833 ps (+94.2 ps at 909 ps) and +1.8 ps of hold at FF, on a port path into the input
register (release 1.6: +12.3 and +4.1 ps at 909 ps).

Pins
----

All signal pins of the top are on its west, east and north edges, in pairs on two layers at a step of
0.192 um. The abstract gives their exact places.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins, in order
   * - west
     - M4, M6
     - ``in_vld``, then ``in_x[b]`` and ``in_y[b]`` side by side for b from 0 to 191, so the samples
       run in sample order from south to north, centred on the spine
   * - east
     - M4, M6
     - ``out_vld``, then ``out_x[b]`` and ``out_y[b]`` side by side for b from 0 to 127, in symbol
       order from south to north, centred on the spine
   * - north, above column k
     - M5, M7
     - ``scan_in[k]``, ``scan_out[k]``, ``scan_in[8+k]``, ``scan_out[8+k]``, for k from 0 to 7
   * - north, centre
     - M5, M7
     - from west to east ``scan_en``, ``scan_in[19]``, ``ring_id``, ``ring_i_vld``, ``ring_i_cmd``,
       ``ring_i_addr``, ``ring_i_data``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``,
       ``ring_o_vld``, ``ring_o_cmd``, ``ring_o_addr``, ``ring_o_data``, ``scan_out[19]``
   * - north, by thirds
     - M5, M7
     - ``scan_in[16+t]`` at the west end of third t and ``scan_out[16+t]`` at its east end, for t
       from 0 to 2

The south edge has no signal pin. The tile has all 399 of its signal pins on its south edge, on M3 and
M5, with its inputs to the west, its clock at the centre and its outputs to the east.

Clocks
------

Both clocks enter at the north centre and have separate trees. The chip's tree balances against the
insertion to the top's registers. The figures come from the clock report on the final layouts (run
``release_1_5``), which reads the sign-off's extraction.

.. list-table:: Clock insertion, in ps, midway between the early and the late edge
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - ``clk``, the top's 7,133 registers
     - 381 to 407
     - 219 to 243
   * - ``clk``, the 16 tiles' clock pins
     - 257 to 272
     - 153 to 165
   * - ``clk``, inside the tiles from the pin
     - 121 to 132
     - 70 to 78
   * - ``ring_clk``, the top's 184 registers
     - 131 to 140
     - 76 to 79

Between the top's registers and the tile registers that they talk to, the skew is -15.2 to +15.7 ps at
SS and -10.3 to +14.8 ps at FF. The sign-off gives 26.2 ps of skew over the top's registers and 37.1 ps
of clock slew (run ``release_1_5``). TT was not measured by the clock report. The spare flip-flops and
clock gates have their clock pins tied low and are on no tree.

Power
-----

VDD and VSS are fed only at 68 bump pads of 16 um on M9, 34 for each rail, in a checkerboard of 4 rows
and 17 columns (the layout of run ``signoff_top``). Counted in um from the block's origin, the pad
centres lie at x = 9.432 + 25.2 i (i from 0 to 16) and y = 27.0 + 50.4 j (j from 0 to 3), with VDD where
i + j is even and VSS where it is odd. Each rail's pads are therefore 50.4 um apart along a row. The abstract gives each pad's supply pins
as the pieces of the M9 straps beneath it. The M8 and M9 mesh has 1.6 um straps at a pitch of 10.08 um.

The specification's static drop of 3% is shared out as 2.0% for the top, from the bumps down to the
tiles' M6 pins, and 1.0% for each tile. At 148.5 mW on the workload at TT the top drops 1.17% and a
tile 0.49% at its own 8.0 mW (run ``release_1_5``). Drop in the package and in the chip's grid
is not counted.

Resets
------

Both resets are active low and asynchronous to their clocks. Each is synchronized inside the block,
and its clock must run throughout.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Takes effect
   * - ``rst_n``
     - 64 ``clk`` cycles
     - the distributed reset rises at the 3rd ``clk`` edge after ``rst_n`` falls; the top logic takes its
       reset values from the 4th edge, the tiles from the 5th
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - the distributed reset rises at the 3rd ``ring_clk`` edge after ``ring_rst_n`` falls; the ring
       drops the words sampled from the 4th

After power-up both resets must be applied, each for at least its minimum length, before the first
valid vector or ring request. Later, either may come alone or with the other, in either order. After a
core reset alone the ring sends its registers to the core again, and software rewrites nothing. After a
ring reset the registers, and with the first set the core's configuration, return to their reset
values, and software writes its configuration again. The taps restart at the reset spike after a core
reset. The interface specification, section "Resets", gives what each reset does.

Configuration ring
------------------

The block is one node of a daisy-chained ring on ``ring_clk`` (100 MHz). It registers each word once
and answers the requests addressed to it in the same ring cycle. ``ring_id`` gives its position and
must be static. The word, the register map and the handshakes to the core are given in the interface
specification, section "Configuration ring".

Limits of this release
----------------------

- The size is below the requirements' estimate: 227,590 placed cells in all against about 416,000,
  3,240 of them spares (680 at the top and 160 in each tile). The top's own logic is 35,962 cells at
  synthesis, buffers and ties aside, against the 16,000 planned, within the specification's limit of
  48,000 (1.5 times its 32,000).
- The hand-off folders were read with OpenROAD's timer on the views and with OpenSTA flat. No other
  timer has read them.

Scan
----

There are 20 chains, all with their ports on the north edge. Each chain holds one clock domain, and
every chain's scan output shows the true bit that entered its scan input. ``scan_en`` is also the test
enable of every clock gate. In shift mode both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
     - Flip-flops
   * - 0 to 15
     - a segment of the top's ``clk`` registers near the tile, then tile (``r + 1``, ``k``) for chain
       ``r * 8 + k``
     - 1,501 each, 165 of them the top's
   * - 16 to 18
     - the rest of the top's ``clk`` registers, from west to east
     - 1,497, 1,498 and 1,498
   * - 19
     - the top's ``ring_clk`` registers
     - 184

The counts are those of the final netlist (run ``release_1_5``) at 1,336 flip-flops a tile. The spare
flip-flops are in no chain. The flow sizes the segments at
every stitch, so that the longest ``clk`` chain stays within 10% of the ``clk`` chains' mean, and the
counts move with the netlist. The stitcher's listing gives every chain's flip-flops in shift order and
the polarity that each one holds, the tiles' flip-flops named through their tile instance.
