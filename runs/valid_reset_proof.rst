Proof of the top's mutant 109 under the specified core reset
=============================================================

Mutant
------

Mutant 109 of the top's control draw holds the reset condition of tile (1, 4)'s valid chain at 0
(``rtl/tile_control.sv:30``, which the sign-off names after ``u_reset_ctrl.tile_reset[0]``). The chain then
keeps shifting ``win_vld`` in while the tile is in reset. Tile (1, 4) gives the only tile valid that the
top reads, since its ``grd_vld`` drives the gradient tree and every tile's ``sym_vld`` is left open. In
lockstep the mutant changed outputs only with core resets of 1 or 2 cycles (run record "Tests for the
top's standing mutant survivors"). The sign-off's own equivalence check allows any inputs, so it can't
replace the mutant. We prove here that under the resets the interface specification allows, the mutant
changes no output port in any cycle, valid or not.

Argument
--------

The mutation changes the next value of one register, ``u_tile_1_4.u_control.valid``, and only in cycles in
which the tile's ``rst`` is high. We compare the RTL and the mutant from the same state (all zeros, the
sign-off's own start) and under the same inputs, and show that every other register stays equal. Each
part is a unit proof in SymbiYosys with PDR (``abc pdr``), with the kit's clock gate model and the clock
as a signal of its own (``multiclock on``), so that every gated clock is checked as a waveform.

- **Reset control and input stage** (``reset``, ``reset_zero``). Each column register of ``tile_reset``
  equals ``core_reset`` one cycle later. From the 4th edge on, it holds the inverted sample of ``rst_n``
  from three edges before, so a tile reset lasts exactly as many cycles as its run of low samples of
  ``rst_n``. ``win_vld`` is low in every cycle in which ``tile_reset`` is high, because the input stage
  clears it at the same edge at which ``core_reset`` loads the column registers. Any tile reset that ends
  after the 4th cycle lasts at least 9 cycles when every run of low samples does. From zeros this holds
  from the first cycle, and ``core_reset`` and ``tile_reset`` are both high from the 3rd cycle on.
- **Tile control** (``tile``, ``tile_clocks``, ``tile_valids``). The RTL and the mutated copy start in a
  cycle in which ``core_reset`` and ``rst`` are high, each from any state. ``rst`` is ``core_reset``
  through one register, every core reset lasts at least N cycles and ``win_vld`` is low in every cycle of
  ``rst``. Then every stage enable and all nine gated clocks are equal in every step. The chains differ
  only in the 2nd to 8th cycle of a reset, so ``symbol_valid`` and ``gradient_valid`` are equal in every
  cycle with ``rst`` low. The chains are also equal in every cycle with ``core_reset`` low.
- **Gradient tree** (``tree``). Two trees start from the same state and take the same gradients,
  configuration and ``core_reset``. Their gradient valids may differ only in cycles with ``core_reset``
  high. Every register of the two trees, ``step`` and ``step_vld`` among them, then stays equal, because
  ``core_reset`` clears the valid chain and opens the pair gates in both trees in those cycles.
- **Connections** (``joins``). In the top read with its hierarchy, tile (1, 4)'s ``grd_vld`` reaches
  only the gradient tree, its ``sym_vld`` is open, the valid outputs of its control reach only the tile's
  own ports, its ``rst`` is ``tile_reset[4]`` and its ``win_vld`` is the input stage's. The tree and the
  input stage take ``core_reset`` from the reset control.

The parts join as follows. From zeros, tile (1, 4)'s ``rst`` is low in the first two cycles, where the
mutation does nothing, and both resets are high in the third, where the tile proof starts. The reset
part and the connections give the tile proof's assumptions. ``rst`` is ``core_reset`` through the
column register, ``win_vld`` is low in every cycle of ``rst``, and by the delay of three edges each core
reset lasts as long as its run of low samples, at least 63 cycles (the counter claim alone gives 9,
from 9 samples). The tile's filter,
error and gradient stages are the same RTL in both designs, clocked by equal gated clocks and fed equal
data, so ``sym``, ``grd_co`` and ``grd_cr`` stay equal. The tile's claim on ``core_reset`` is the tree
proof's assumption, and every other register of the top reads only signals that are already equal. So
the mutant's ports equal the RTL's in every cycle.

The shortest core reset that each claim needs was found by running the tile proof with shorter ones:

.. list-table::
   :header-rows: 1

   * - Claim
     - Holds from
     - Fails at
   * - stage enables and gated clocks equal in every step
     - 7 cycles
     - 6 cycles, the stage-10 enable after the reset
   * - valid outputs equal while ``rst`` is low
     - 8 cycles
     - 7 cycles, ``gradient_valid`` high in the first cycle after the reset
   * - chains equal while ``core_reset`` is low (the join)
     - 9 cycles
     - 8 cycles, ``gradient_valid`` high in the last cycle of ``rst``

The join needs 9, because the last cycle of each tile reset already has ``core_reset`` low and the tree
samples ``grd_vld`` then. The specification's 64 cycles give 63 at least, so the margin is 54 cycles.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
     - Used in
   * - ``rst_n`` is asynchronous and each low pulse lasts at least 64 ``clk`` cycles. Such a pulse holds
       at least 63 rising edges strictly inside it, and an edge at either end may resolve either way,
       which only lengthens the run of low samples. The proofs take 9 samples, which is weaker.
     - interface specification, Resets
     - ``reset``, ``reset_zero``
   * - The first core reset starts at power-up, and both designs start from the same state, all zeros.
     - not stated by the specification, the sign-off's start
     - ``reset_zero``, the join
   * - ``rst_n`` goes through two synchronizer stages, then ``core_reset``, then one register a column.
     - plan, Resets (proved from the RTL, not assumed)
     - ``reset``
   * - The clock gate latches its enable and test enable while the clock is low.
     - the kit cell model in ``tests/cells/clock_gates.v``
     - all proofs
   * - ``scan_en``, ``tap_vld``, ``cfg_adapt``, the gradients and the configuration may change in any step.
     - none, free inputs
     - ``tile``, ``tree``

Results
-------

``make proof-valid-reset`` runs the parts and passes only on the prover's PASS line of each.
``make proof-valid-reset-controls`` runs the bad inputs and passes only when each ends on a
counterexample. A time-out, an error or an undecided run fails both. Because a proof under assumptions
that exclude every run would pass as well, each unit also has a cover task (``*_cover``, SMT with z3)
that must reach states beyond its start. The tile reaches chains that differ in a later reset (step 23)
and a gradient valid outside reset after it (step 35). The reset control reaches a second tile reset
(step 45) and a valid window after the first reset (step 27). The tree reaches
valids that differ after a reset (step 3) and a step with its valid after three valid gradients
(step 9).

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Seconds
   * - ``joins``, connections of the top
     - PASS, 7 of 7 checks
     - 1
   * - ``tile``, all claims, core reset 9 cycles
     - PASS, PDR proved
     - 1
   * - ``tile_clocks``, core reset 7 cycles
     - PASS, PDR proved
     - 1
   * - ``tile_valids``, core reset 8 cycles
     - PASS, PDR proved
     - 1
   * - ``tile_cover``
     - PASS, 2 of 2 reached
     - 2
   * - ``reset``, from any state
     - PASS, PDR proved
     - 5
   * - ``reset_zero``, from zeros
     - PASS, PDR proved
     - 7
   * - ``reset_cover``
     - PASS, 2 of 2 reached
     - 1
   * - ``tree``
     - PASS, PDR proved
     - 101
   * - ``tree_cover``
     - PASS, 2 of 2 reached
     - 342

The whole target took 7 minutes 43 seconds on one core. Most of it is z3 unrolling the tree's adders
for its covers.

::

    joins: PASS in 1 s
    tile: PASS in 1 s
    tile_clocks: PASS in 1 s
    tile_valids: PASS in 1 s
    tile_cover: PASS in 2 s
    reset: PASS in 5 s
    reset_zero: PASS in 7 s
    reset_cover: PASS in 1 s
    tree: PASS in 101 s
    tree_cover: PASS in 342 s
    VALID RESET proofs PASS

The controls took 16 seconds together. An early run of the target, with a task line the prover could
not parse, ended every part in ERROR, and the target failed as it must.

Controls
--------

Each part was run once on a bad input, and each failed, with a counterexample or, for the cover, with
unreached states. The four tile controls passed with the unpatched copy in place of the mutant, so their
failures come from the mutation.

.. list-table::
   :header-rows: 1

   * - Control
     - Bad input
     - Result
   * - ``tile_clocks_short``
     - core resets of 6 cycles
     - FAIL at step 27, the stage enables differ
   * - ``tile_valids_short``
     - core resets of 7 cycles
     - FAIL at step 31. ``win_vld`` is high in the cycle before a reset, and the mutant's chain carries
       it to ``gradient_valid`` in the first cycle after.
   * - ``tile_core_short``
     - core resets of 8 cycles
     - FAIL at step 33, ``gradient_valid`` high in the last cycle of ``rst`` with ``core_reset`` low
   * - ``tile_free_window``
     - ``win_vld`` free during ``rst``
     - FAIL at step 17
   * - ``reset_short``
     - runs of 8 low samples of ``rst_n``
     - FAIL at step 23, a tile reset shorter than 9 cycles
   * - ``reset_window_core``
     - ``win_vld`` claimed low under ``core_reset`` instead of ``tile_reset``
     - FAIL at step 27, ``win_vld`` high in the first cycle of a core reset
   * - ``tree_free_valid``
     - gradient valids free in every cycle
     - FAIL at step 5, the tree's state differs
   * - ``joins_read``
     - the correlation's ``win_vld`` taken from ``grd_vld``
     - FAIL, ``grd_vld`` read by ``u_correlation``
   * - ``tile_cover_held``
     - ``core_reset`` held high in every cycle
     - FAIL, both cover statements of the tile unreached in 40 steps

A step is half a clock cycle.

Not covered
-----------

- Power-up states other than all zeros. The four registers ahead of the tiles can then raise
  ``tile_reset`` for single cycles in the first three cycles, before the samples of ``rst_n`` reach them
  (``reset`` allows such short resets only there). The mutant's chain may then differ from the RTL's
  before the first reset takes effect. That the first reset clears the difference is not proved.
- The tile's datapath and the rest of the top are joined by the argument above, not by a proof on the
  whole top. ``joins`` checks the connections that the argument uses, in the RTL only.
- The proof reads the RTL with the mutation applied as a patch, not the sign-off's mutated netlist.
- Scan mode. The tiles' scan chains are stitched after placement and the RTL has none.
- Timing within a clock phase. Each phase is one step of the prover, so equal enables give equal
  gated clocks only as far as the cell model goes, and glitches within a phase are not modelled.
- The 63-cycle length was also claimed directly, with 63 low samples assumed and counters up to 63
  (task ``reset_63``, not in the target). PDR gave no answer before the time-out of 25 minutes, so that
  run counts for nothing. The length follows instead from the proved delay of three edges between
  ``rst_n`` and each column register.
- The sign-off was not run. It still counts mutant 109 as a survivor, because its check allows core
  resets that the specification does not.
