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

Not done
--------

- The survivor stands. A bench check can catch it only once the specification states that ``sym`` holds
  while ``sym_vld`` is low, or that each stage register loads only with its valid or in reset. The
  specification was not changed here.
- The equivalence of the masked outputs was not proved, as above.
- The sign-off was run once, with ``--only bench,coverage,mutants``. No whole run was made.
