Tile survivor: the symbol register's clock gate held open
=========================================================

Cause
-----

Mutant 4 of the tile's general draw holds ``stage_enable[6]`` of ``tile_control`` at 1, so the symbol
register loads in every cycle. Stage 5 loads only with its valid or in reset, and the next stage-6 valid
always follows a stage-5 load, so every valid symbol is the same as before. What changes is ``sym`` after
a reset, until the first valid symbol: the mutant shows the sum that the reset's last edge left in stage
5, where the design holds the symbol of the cycle before. The stage-6 copy of the window behaves alike, and
the stage-7 registers that load from both in reset only pass the difference on while the valids are low.

We looked for a statement of the specification that this breaks. The plan gives ``sym`` as the symbol
from stage 6, the window register loading on ``win_vld`` and the tap register on ``tap_vld``, both in
every cycle of ``rst``, and every clock gate with ``scan_en`` as its test enable and its domain's reset in
its enable. The interface specification says that output data in cycles with the valid low carry no
meaning. Neither says which stages are gated, nor that ``sym`` holds while ``sym_vld`` is low. No test held
to the specification can therefore fail this mutant at the tile's ports.

Checks made
-----------

- The release run's mutant bench was rebuilt against this worktree. Mutant 4 passes all four runs. With
  no mutant (``+signoff_mutant=101``, the value the netlist takes when the plusarg is missing) all four
  pass as well. The value ``none`` reads as 0 and switches mutant 0 on, so all four runs then fail.
- An assertion on the gate's enable inside the bench can't serve. The sign-off's design check counts
  places where the bench reaches inside the design, and the mutant bench is built on a flat netlist. A
  probe that asserted ``dut.u_control.stage_enable[6]`` against the stage-5 valid stopped Verilator's
  build there: ``Can't find definition of 'u_control' in dotted scope/variable: 'dut.u_control'``.
- A probe that demands ``sym`` unchanged after every edge that is not a reset cycle while ``sym_vld`` is
  low fails mutant 4 in ``test=random`` with seeds 1 and 2 and in ``test=reset``, first at edge 4, the
  first edge after the starting reset. ``test=workload`` passes, because its reset holds the windows still.
  All four runs pass with no mutant. The probe checks a property that the specification does not state,
  so it was not added to the bench.
- The equivalence checker, with the RTL as reference and the synthesized mutant as candidate, found them
  different at ``sym[11]`` and placed the difference at the enable of the stage-6 clock gate. With ``sym``
  masked by ``sym_vld`` and the gradients by ``grd_vld``, it gave no answer within its budget of 900 s.
  A bounded model check in SymbiYosys of a miter of both designs did not get past the first cycle after
  reset in 15 minutes, even on the unmasked outputs, where a difference exists. That the mutant changes no output that the specification defines therefore rests on the
  reasoning above and on the bench, which checks every valid symbol and gradient, not on a proof.

Figures
-------

The tile's bench, design and RTL are unchanged, so the sign-off's bench, coverage and mutant checks give
the release figures again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - general draw
     - 29 of 30, 96.7%, survivor 4
     - 29 of 30, 96.7%, survivor 4
   * - control draw
     - 11 of 11, 100%
     - 11 of 11, 100%
   * - line and branch coverage
     - 100%, 100%
     - 100% (74 of 74), 100% (11 of 11)
   * - bench runs, simulation time of all four
     - 4, 0.46 s
     - 4, 0.52 s

::

    PASS  bench        7 of 7 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 42 s
            note: survivor 4 (all): rtl/tile_control.sv:43: u_control.stage_enable[6] stuck at 1 (Yosys's $or, pin Y, bit 3 of 8)
            note: control: the draw gave only 11 of 20 mutants that are not equivalent

The four runs took 0.03 s (workload), 0.20 s and 0.14 s (random, seeds 1 and 2) and 0.16 s (reset).

Proof attempt
-------------

We set up a proof that mutant 4 and the RTL, from the same reset and the same inputs, give equal
``sym_vld`` and ``grd_vld`` in every cycle, equal ``sym`` in every cycle with ``sym_vld`` high and equal
``grd_co`` and ``grd_cr`` in every cycle with ``grd_vld`` high. The proof did not close. Every run on
mutant 4 ended undecided, and none of them counts as a pass. The equivalence checker takes hints that
guide its search, but the format of its invariants is not documented in the installed release, so
SymbiYosys stands in for it here.

The miter (``tests/proofs/symbol_gate``) instantiates the tile and a copy whose ``tile_control`` is
patched when the proof is built. Both copies share every input, ``scan_en`` is tied low and ``scan_in``
is free. Nothing is claimed before the first edge that samples ``rst``, because the registers of the
two copies power up apart. The invariants follow the reasoning under Cause. The valid chain, the
configuration, window and tap registers of both copies are equal once reset has been sampled, and each
later stage (products, sums, symbol, difference, error product, error, gradient and the copies of the
window) is equal while its own valid bit is high. With the outputs these give 45 conditions, checked
as one property so that the prover takes them together.

The tasks of ``symbol_gate.sby`` come in three forms.

- ``pdr``, ``induction`` and ``yices`` check the claim as stated, with later resets free. The clock
  gates are the kit's cell models, a latch that is open while the clock is low, so the prover sees one
  clock edge in every second step. The inputs, ``rst`` among them, may change in every step.
- ``flush_bmc`` and ``flush_step`` hold ``rst`` for the first 8 edges and never again, which loads every
  stage of both copies from equal data. Every register but the symbol stage's is then equal outright.
  ``flush_step`` is the induction step after the flush, and ``flush_bmc`` covers the first 26 steps
  from reset, which together would prove this narrower claim.
- ``enable_bmc`` and ``enable_step`` are the same pair on a flat model in which every register behind a
  clock gate loads on the clock when its gate's enable was high (``gates_to_enables.py``). Each step
  is then one cycle, and the registers of the model are the RTL's.

.. list-table::
   :header-rows: 1

   * - Patch
     - Task
     - Result
     - Time
   * - ``stage6_open`` (mutant 4)
     - ``pdr``, 45 properties
     - 15 of 45 proved, then stopped
     - 16 min
   * - ``stage6_open`` (mutant 4)
     - ``pdr``, one property
     - no answer, still at frame 2 of its passes
     - 15 min
   * - ``stage6_open`` (mutant 4)
     - ``induction`` (depth 6, z3)
     - no answer in the first induction step
     - 4 min
   * - ``stage6_open`` (mutant 4)
     - ``yices`` (depth 6)
     - no answer, base case at step 5, first induction step open
     - 8 min
   * - ``stage6_open`` (mutant 4)
     - ``outputs``, a bounded search on the outputs alone
     - no difference up to step 8, step 9 open
     - 5 min
   * - ``stage6_open`` (mutant 4)
     - ``flush_bmc`` and ``flush_step``
     - no answer, at step 15 and in the first induction step
     - 3 and 4 min
   * - ``stage6_open`` (mutant 4)
     - ``enable_bmc`` and ``enable_step``
     - no answer, at step 8 (the first after the flush) and in the first induction step
     - 10 min
   * - ``stage6_shut`` (gate held shut)
     - ``pdr``, 45 properties
     - FAIL, the stage-6 window invariant at step 9
     - 27 s
   * - ``stage6_shut`` (gate held shut)
     - ``pdr``, one property (``make proof-symbol-gate``)
     - no counterexample, stopped
     - 30 min
   * - ``stage6_shut`` (gate held shut)
     - ``outputs``
     - FAIL, ``sym`` differs with ``sym_vld`` high at step 9
     - 19 s

The bad input shuts the stage-6 gate, so the symbol register never loads and ``sym`` differs at the
first valid symbol. Its runs with 45 properties and on the outputs fail with a counterexample, the
second on an output. The make target, with all conditions in one property, fails it only by being
stopped, and found no counterexample in 30 minutes, so the target's own failure on a bad input was
not seen. Note that a gate
held open at another stage can't serve as a bad input. With stage 5's enable held at 1, for instance,
no valid output changes either, because stage 6 still loads only with the stage-5 valid.

The multipliers are what stops the proof. Both SMT solvers proved two 8 by 18 bit products equal at
once when their operand registers were equal outright, and gave no answer in 5 minutes of induction
when the operands were equal only under a one-bit guard. Products of 8 by 8 bits under a guard took
10 s. In the clocked model the registers are read through the multiplexers that model the clock
edge, so even the invariants that hold outright do not reach the solver as equal state, and the
enable model did not close either. PDR works on gates, where the two copies of each multiplier share
no structure. The proof therefore needs the datapath of the two copies merged under the invariants,
for instance by cut points, or the equivalence checker's own invariants, which we have not tried.

::

    make proof-symbol-gate
    make proof-symbol-gate PROOF_PATCH=tests/proofs/symbol_gate/stage6_shut.patch

The target runs the task ``pdr`` (``PROOF_TASK``) and passes only on the prover's PASS line. A failure,
a time-out after one hour, an error or an undecided run fails. The tasks ``outputs``, ``*_bmc`` and
``*_step`` exit 2 on a pass, because none of them is a proof on its own.

Not done
--------

- The proof of mutant 4 was left undecided, as above. The survivor still rests on the reasoning under
  Cause and on the bench.
- The runs above were stopped by hand where the table gives a time and no result. None ran to the
  script's limit of one hour.
- ``gates_to_enables.py`` was checked only by its own count (40 registers behind 18 gates) and by
  reading the model. No run compared it with the clocked model.
- The survivor stands. A bench check can catch it only once the specification states that ``sym`` holds
  while ``sym_vld`` is low, or that each stage register loads only with its valid or in reset. The
  specification was not changed here.
- The sign-off was run once, with ``--only bench,coverage,mutants``. No whole run was made.
