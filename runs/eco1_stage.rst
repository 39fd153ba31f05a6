ECO 1: the stage on release 1.3's routed top
============================================

ECO 1 adds the saturation flag, its copy and the read decode of ``SNAPSHOT_FLAGS`` (offset 0x012) to
release 1.3's routed top, without moving a cell of it. The stage is ``make eco1``: the patches applied
to a copy of the sources, the patched RTL synthesized, the added logic taken from it, and two layout
steps on ``build/satinwood_mimo/final.odb``.

Where the flag taps the accumulators
------------------------------------

The compare loads the outputs of the 256 accumulator bits, which close the one-cycle update loop and
feed the broadcast. Release 1.3's routed top, timed on the sign-off's extraction at SS, reads at least
+77.5 ps of setup through every accumulator output and +38.8 ps at their inputs, against +33.0 ps for
the worst path of the layout. The compare therefore taps the outputs directly, next to the registers,
rather than the broadcast's registers, whose nets already cross the spine to eight tiles.

The patch
---------

``scripts/eco_patch.py`` compares the synthesized netlists of release 1.3 and of the patched RTL. It
takes the two added registers and the fan-in cones of those and of the two registers whose next state
the patch changes (``u_ring_node.ring_o_cmd[0]`` and ``ring_o_data[0]``, named in ``flow/eco1.mk``),
down to registers, ports and the nets of the frozen layout that compute the same function, found by a
structural signature that looks through buffers and inverter pairs::

    ECO PATCH 2 registers added, 2 rewired, 222 cells copied, 85 nets of the frozen layout reused
    ECO PATCH cells by function: AND2 4, AND3 18, AND4 48, AND5 14, AO221 2, AO32 3, AO332 2, AOI21 1,
      INV 15, NAND2 1, NOR2 15, OA21 1, OA331 1, OAI22 2, OR2 2, OR3 7, OR4 49, OR5 36, XOR2 1

Of the 222 cells, 184 form the compare and the flag beside the accumulators, and 38 the new decode of
the ring word beside the ring node. The old decode's eight gates fed nothing else once the two registers
took their new next state, and were removed. The added registers became scan flip-flops.

Steps
-----

``flow/functional_eco.tcl`` places each added cell at the mean of its connections, spreads the chains of
added cells between their ends, locks every frozen cell and legalizes. 41 cells of the ring's decode
moved up to 60.5 um from their first places, because the rows by the ring node are full; their paths
run on the 10 ns ring clock. Each added register joins the clock leaf of the nearest frozen register on
its clock (``u_gradient_tree.tree_vld[12]``'s for the flag, ``u_tap_accumulators.snapshot_words[75]``'s
behind the snapshot gate for the copy). Both go into scan chain 4 as one run ahead of
``snapshot_words[75]``, so the polarity of the rest of the chain stays. The 600 nets whose pins changed
lose their wires and are routed again incrementally, with no violation left by the detailed router.

``flow/functional_eco_repair.tcl`` then reads the layout on the sign-off's extraction and repairs paths
through the touched nets that read less than 10 ps of setup or 5 ps of hold, with every frozen cell and
untouched net held. One clock leaf behind the snapshot gate read 5.0 ps of hold after its new sink, and
one hold buffer mended it. The repair was also run once with margins of 70 and 8 ps to see it work on a
larger task: it added two hold buffers and routed clean, and the frozen cells stayed in place after the
lock was moved ahead of the repair (it had moved 147 neighbours of its own buffer before).

Before and after
----------------

Sign-off extraction at SS for setup and FF for hold, ``func`` (``make eco1``, reports
``build/eco1/start.func.timing`` and ``2_repair.func.timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 1
   * - worst setup of the layout
     - +33.0 ps
     - +32.7 ps
   * - worst hold of the layout
     - +6.4 ps
     - +6.3 ps
   * - worst setup through the 252 frozen registers that feed the patch
     - +77.5 ps
     - +60.0 ps
   * - the flag's input, setup and hold
     - 
     - +360.7 ps, +47.8 ps
   * - the copy's input, setup and hold
     - 
     - +392.7 ps, +34.7 ps
   * - ``ring_o_data[0]``'s input, setup and hold (``ring_clk``)
     - +653.6 ps, +17.8 ps
     - +611.8 ps, +24.1 ps

The compare's loads cost the update loop up to 24.5 ps: ``accumulators[161]`` went from +83.4 to
+58.9 ps, its output net from 1.3 to 3.5 fF and its clock-to-output from 67.9 to 82.7 ps. The loop keeps
27 ps more than the layout's worst path.

The router's extraction reads the same paths more pessimistically: the flag's input +342.7 ps against
+360.7 ps, the registers that feed the patch +48.7 against +60.0 ps, and the layout +27.5 against
+32.7 ps.

The sign-off's figures for the ECO's targets (run ``eco1_w1``): 225 cells added, 8 removed, none
resized or moved, 675 nets rerouted of 48,706 (1.4%, limit 1,461).
