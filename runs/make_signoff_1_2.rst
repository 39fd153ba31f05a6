Release 1.2 from a fresh clone
==============================

Cause
-----

Release 1.2 adds the clocking rule to the plan, the pending flag's timing to the interface
specification, the clock gating check (run ``gating_check``), the proof of the valid-chain survivor
(run ``valid_reset_proof``) and the hand-off read at TT (run ``handoff_read_tt``). ``make signoff`` now
runs the gating check on each level's RTL, sign-off mutants and final netlist, and the proof with its
bad inputs. It was run once from a fresh clone of main at commit ``8e6bf9e``, with an empty build
folder. The release commit after it adds only the records and the README's status.

Run
---

::

    git clone <repository> release_clone && cd release_clone
    make signoff

It built both levels from their sources to GDS and views, ran the sign-off of each level and the
project's own checks, in 35 minutes 49 seconds, and exited 0:

::

    SIGNOFF PASS mimo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    floorplan check mimo_tile: PASS
    PASS scan shift of mimo_tile: 1 chains, lengths and polarity as listed
    symbol_gate_open: expected fail, seen fail, exit 1, 34 ms
    GATING PASS
    tile landings: PASS
    SIGNOFF PASS satinwood_mimo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    floorplan check satinwood_mimo: PASS
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    column5_gate_open: expected fail, seen fail, exit 1, 363 ms
    collect4_gate_open: expected fail, seen fail, exit 1, 383 ms
    action_register_unreset: expected fail, seen fail, exit 1, 352 ms
    GATING PASS
    PASS flat timing: setup and hold met flat at every corner and mode
    PASS build/checks/xcheck/top_rtl.log
    VALID RESET proofs PASS
    VALID RESET controls PASS

Every run of both gating lists reached the verdict that its list expects, and the routed netlists of
both levels passed the gating check. The valid-chain proof took 6.5 minutes, most of it in the gradient
tree's proof (99 s) and cover (275 s). Each of its nine bad inputs failed.

The final DEFs, routed netlists, LEFs and timing views of both levels at SS, TT and FF are byte for
byte those of releases 1.0 and 1.1. The GDS files differ only in their time stamps: KLayout's layout
comparison finds their geometry identical at both levels.

Not run
-------

``make handoff`` and ``make handoff-read`` are not part of ``make signoff``. They ran in the working
checkout (run ``handoff_read_tt``), where the layouts are the same. The sign-off's figures and mutant
counts are those of run ``release_1_2``.
