Satinwood-MIMO integration notes
================================

The block is handed over as a hard macro, ``satinwood_mimo``, with the tile ``mimo_tile`` as its own
signed-off macro inside it. ``make handoff LEVEL=mimo_tile`` and then ``make handoff
LEVEL=satinwood_mimo`` gather each level's views in ``build/handoff``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``final.gds``
     - the 16 tiles merged in, pins drawn on datatype 0 as well as 251
   * - abstract
     - ``satinwood_mimo.lef``
     - 394.416 x 220.320 um, signals up to M7, supplies on M9
   * - timing
     - ``satinwood_mimo_{SS,TT,FF}.lib``
     - one session per corner, from constraints without the driving cell
   * - netlist
     - ``final.v``
     - with the tiles as instances of ``mimo_tile``
   * - parasitics
     - ``satinwood_mimo.spef``
     - extracted from the routed layout with the platform's rules
   * - constraints
     - ``satinwood_mimo.func.sdc``, ``satinwood_mimo.shift.sdc``
     - in ps and fF; they source the sign-off command's helper for delays counted from the mean clock
       arrival

Ports and timing
----------------

The ports are given in the interface specification. Samples enter on the west edge in sample order,
symbols leave on the east edge, and the clocks, resets, ring and scan ports are on the north edge. The
port budgets assume the CD compensation block abuts the west edge (input delay 320 ps) and carrier
recovery takes the symbols with an output delay of 360 ps, both against the mean clock arrival at the
block's port registers. Ring ports have 4 ns each way on ``ring_clk``.

The clock insertion to the block's port registers is about 349 ps at SS and 208 ps at FF, with 25.6 ps
of skew over all the top's registers. The chip's clock tree balances against that insertion.

Power
-----

VDD and VSS are fed at 64 bump pads of 16 um on M9, each rail's bumps 50.4 um apart. The static drop
inside the block is 0.64% at the workload's 105 mW (TT), of the 2.0% that the top may take, and 0.27%
in a tile, of its 1.0%. The chip's own grid and bumps come on top of that.

Resets and configuration
------------------------

``rst_n`` must be held low for at least 64 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk``
cycles, with both clocks running. After a core reset the ring sends its configuration to the core again,
so software needs to rewrite nothing. The taps restart at the reset spike. ``ring_id`` gives the block's
position on the ring and must be static.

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
     - 1,490 each, 154 of them the top's
   * - 16 to 18
     - the rest of the top's ``clk`` registers, from west to east
     - 1,484, 1,485 and 1,485
   * - 19
     - the top's ``ring_clk`` registers
     - 184

The counts are those of the current netlist at 1,336 flip-flops a tile. The flow sizes the segments at
every stitch, so that the longest ``clk`` chain stays within 10% of the ``clk`` chains' mean, and the
counts move with the netlist. The stitcher's listing gives every chain's flip-flops in shift order and
the polarity that each one holds, the tiles' flip-flops named through their tile instance.
