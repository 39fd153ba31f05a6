Tests for the top's standing mutant survivors
=============================================

Cause
-----

The mutant check of the top's release run caught 27 of the 30 mutants of the general draw and 17 of the
20 of the control draw, with one more control mutant set aside as a scan-mode change. Six survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 2
     - general
     - ``rtl/tile_gradient.sv:58``, in tile (1, 5), term 1, I: bit 2 of the rounded partial gradient held
       at 0 where the upper clamp compares it with 127
   * - 10
     - general
     - ``rtl/input_stage.sv:98``, the clock gate of column 5's window register held open
   * - 12
     - general
     - ``rtl/sync_2ff.sv:14``, the first stage of the ring's synchronizer of the configuration acknowledge
       reset to 1
   * - 108
     - control
     - ``rtl/ring_node.sv:252``, the ring reset taken out of the action register's clock gate, so the
       register keeps its value through a ring reset
   * - 109
     - control
     - ``rtl/tile_control.sv:30``, the reset taken out of tile (1, 4)'s valid chain
   * - 110
     - control
     - ``rtl/output_stage.sv:43``, the clock gate of column 4's collection register held open

For each we read what the interface specification and the plan state about the behaviour that the mutant
disturbs, and then checked the mutant against it. Two tools were used besides the bench. The first is
``make mutant-lockstep``, which runs the release run's netlist with one mutant switched on beside the
RTL. Random traffic changes the samples in every cycle, and random ring words, configuration, actions,
snapshots and both resets arrive at random times. The outputs are compared in every cycle, and a
difference while ``out_vld`` is low is counted apart. The second is ``make mutant-proofs``, which proves
a mutated tile against the tile's RTL with the equivalence checker.

Acknowledge synchronizer reset to 1 (mutant 12)
------------------------------------------------

The synchronizer shows an acknowledge in the first ring cycle after either reset. The ring then lowers
the request of the set that it resends after the reset one cycle after raising it, and goes back to rest
a cycle later. The core still takes the set, because a ring cycle is 11 core cycles. Later transfers run
normally but earlier than on the RTL, so the core's configuration changes at other times.

The specification states that the set is resent after either reset, that ``CONFIG_PENDING`` is set while
it waits or is in transfer, and that the ring lowers its request on the acknowledge. Each crossing goes
through a two-flip-flop synchronizer (the plan's Clocks section). The acknowledge must therefore cross
into the ring domain as it rises and again as it falls, so a transfer can't end in fewer than 4 ring
cycles. The new run ``config_resend`` reads ``STATUS`` in every ring cycle across a ring reset, a core
reset and both together, and checks the following:

- ``CONFIG_PENDING`` is set in every read while ``CORE_RESET`` reads 1, from the second such read on.
- It is set in at least the first 4 reads after the reset ends, and once it clears it stays clear.
- ``STATUS`` reads 0 when the ring settles, and the configuration registers read back as the bench's
  model holds them.

On the RTL ``CONFIG_PENDING`` stays set for 7 ring cycles after each of the three resets. With the mutant
it stays set for 3, and the run fails:

::

    resend after reset 1: CONFIG_PENDING for 3 ring cycles after the reset
    ERROR 856000 ns: resend after reset 1: CONFIG_PENDING cleared 3 ring cycles after the reset, a transfer takes at least 4

Clamp of the partial gradient (mutant 2)
----------------------------------------

The plan gives ``g = sat(rnd(e conj(x), 5), 8)``. The clamp compares the 10-bit rounded value with 127. A
value above 127 is positive and has bit 7 or bit 8 set, so bit 2 can't change the comparison. The mutant
is equivalent, and no test can catch it.

``make mutant-proofs`` applies ``tests/mutants/gradient_clamp_bit2.patch`` to a copy of the RTL,
synthesizes the tile and proves it equal to the tile's RTL with the equivalence checker, with ``scan_en``
held at 0. As a control, ``gradient_clamp_bit7.patch`` holds bit 7 at 0 instead, which lets values from
128 to 255 through unclamped, and must fail:

::

    gradient_clamp_bit2: equivalence exit 0, expected 0
    gradient_clamp_bit7: equivalence exit 1, expected 1

A run by hand, outside the target, also proved the netlist of the bit-2 mutant equal to the mutated RTL,
so the proof does not rest on synthesis having dropped the mutation.

Clock gates held open (mutants 10 and 110)
------------------------------------------

A window or collection register whose gate is held open loads the same data again in an idle cycle,
because its source changes only with a valid vector, which opens the gate anyway. The difference comes
after a core reset: the register takes what the reset's last cycle left in the stage before it, where the
RTL holds its older value. Column 5's window (mutant 10) is read by the tiles only with ``win_vld`` or in
their reset, after the next valid vector or the reset has reloaded it. The correlation also reads it in
every cycle of a core reset, so a second core reset before the next valid vector takes the difference
into the correlation's pipeline, where no port showed it. Column 4's collection register (mutant 110) is
copied into the output register by the next core reset, so ``out_x`` and ``out_y`` differ in cycles with
``out_vld`` low. The specification gives such data no meaning, and it states nothing about the gating of
these two registers, so a bench held to the specification can't catch either mutant. An assertion on the
gate inside the design is not possible either, since the sign-off's bench may not reach inside ``dut``
and its mutant runs use a flat netlist.

In lockstep over 200,000 clk cycles with 374 core resets and 253 ring resets, mutant 10 showed no
difference at any port, and mutant 110 showed 3 differences, all in cycles with ``out_vld`` low:

::

    none: LOCKSTEP valid 0, invalid 0, ring 0 differences in 200001 clk cycles, 374 core and 253 ring resets
    column5_gate_open: LOCKSTEP valid 0, invalid 0, ring 0 differences in 200001 clk cycles, 374 core and 253 ring resets
    collect4_gate_open: LOCKSTEP valid 0, invalid 3, ring 0 differences in 200001 clk cycles, 374 core and 253 ring resets

Neither is proved. The equivalence checker left mutant 10 undecided in four attempts: on the whole top
(16 minutes), twice on the input stage with the two tiles of column 5, the second time under a named core
reset (22 minutes), and on the input stage with window registers that load as the plan states for the
tile's (5 minutes). A miter of that last unit in the open tools proved equal, and failed for a control
mutant that holds the history gate open, but it leaves out the correlation. The units of these attempts
were not kept. Mutant 110 is not equivalent at the ports, and a proof would need the outputs qualified by
``out_vld``.

Action register without its reset (mutant 108)
----------------------------------------------

The action register is loaded by every accepted action before the request rises, and the core reads it
only when it takes a request. At the specified clocks the core takes a request within 3 of its cycles. A
ring reset resets the core's side of the handshake through a synchronizer of the same depth as the
request's, and so before the register's reset value could be read. The register's value after a ring
reset is therefore never used. The run ``sweep_action`` already starts either reset or both 0 to 11 ring
cycles after an accepted ``TAP_WRITE``. In lockstep the mutant changed nothing at the specified clocks.
With a core clock of 24 ns, slower than the ring clock and outside the specification, it changed the
taps:

::

    action_register_unreset: LOCKSTEP valid 0, invalid 0, ring 0 differences in 200001 clk cycles, 374 core and 253 ring resets
    action_register_unreset_slow_clk: LOCKSTEP valid 3030, invalid 2133, ring 13 differences in 20001 clk cycles, 44 core and 1552 ring resets
    none_slow_clk: LOCKSTEP valid 0, invalid 0, ring 0 differences in 20001 clk cycles, 44 core and 1552 ring resets

It survives, because it shows only with clocks that the specification excludes.

Tile valid chain without its reset (mutant 109)
-----------------------------------------------

Tile (1, 4)'s valid chain carries the gradient valid that the whole tree uses. The top holds ``win_vld``
low from the first cycle of a core reset, so the chain empties within 8 cycles without its own reset, and
the gradient tree and the accumulators are in reset meanwhile. The run record "Tile mutants on a bench
that counts at a release" found the same for the tile's own mutant. The core reset's minimum is 64
cycles. In lockstep with core resets of 64 to 104 cycles the mutant changed nothing. With resets of 1 to
41 or 2 to 42 cycles it did, and with resets of 3 to 43 cycles it did not:

::

    tile_valid_unreset: LOCKSTEP valid 0, invalid 0, ring 0 differences in 200001 clk cycles, 374 core and 253 ring resets
    tile_valid_unreset_short_resets: LOCKSTEP valid 760, invalid 541, ring 0 differences in 200001 clk cycles, 627 core and 241 ring resets
    tile_valid_unreset_resets_from_2: LOCKSTEP valid 164, invalid 112, ring 0 differences in 200001 clk cycles, 625 core and 246 ring resets
    tile_valid_unreset_resets_from_3: LOCKSTEP valid 0, invalid 0, ring 0 differences in 200001 clk cycles, 625 core and 272 ring resets
    none_short_resets: LOCKSTEP valid 0, invalid 0, ring 0 differences in 200001 clk cycles, 627 core and 241 ring resets

It survives, because it shows only with core resets of 1 or 2 cycles, far below the specification's
minimum.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release run
     - This run
     - Reason
   * - 2
     - survived
     - survived
     - equivalent, proved by ``make mutant-proofs``
   * - 10
     - survived
     - survived
     - changes power only; no port difference in lockstep; not proved
   * - 12
     - survived
     - caught by ``test=config_resend``
     - first transfer after a reset ends in 3 ring cycles
   * - 108
     - survived
     - survived
     - shows only with a core clock slower than the ring clock
   * - 109
     - survived
     - survived
     - shows only with core resets of 1 or 2 cycles
   * - 110
     - survived
     - survived
     - changes power and outputs while ``out_vld`` is low only

The sign-off's bench, coverage and mutant checks were run once on this branch. The draw is the release
run's, and the survivors are those of the table above. Mutant 92 is set aside again:

::

    PASS  bench        16 of 16 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 576 s
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - This run
   * - general draw
     - 27 of 30, 90.0%
     - 28 of 30, 93.3%
   * - control draw
     - 17 of 20, 85.0%
     - 17 of 20, 85.0%
   * - bench runs
     - 11
     - 12, the most that the sign-off allows
   * - wall time of all runs in the sign-off's bench check
     - 1.63 s
     - 1.69 s (``config_resend`` 0.03 s)

``make bench`` passed all 12 runs in both simulators in 1 minute 51 seconds. The last commit of the
branch only drops an unused variable from the new check, and the sign-off's checks were not repeated
after it.

Not done
--------

- ``CONFIG_PENDING`` reads 0 in the first ring cycle in which ``STATUS.CORE_RESET`` reads 1, and 1 from
  the next. The specification says that the flag stays set while either domain is in reset, but not
  whether it may follow ``CORE_RESET`` one cycle later. ``config_resend`` allows that one cycle. The
  specification should say which holds.
- Mutants 10 and 110 are not proved equivalent. A proof needs the whole core loop, with ``out_x`` and
  ``out_y`` qualified by ``out_vld`` for 110.
- The specification states nothing about which stage registers of the top may load in an idle cycle. If
  it stated that each loads only with its valid or in a reset, a check on ``out_x`` holding between
  valid outputs would catch mutant 110, as the tile's record notes for its own symbol register.
- No test drives clocks or resets outside the specification, so mutants 108 and 109 stay survivors.
