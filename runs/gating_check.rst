Clock gating check
==================

Cause
-----

The plan's section "Top structure" states how the clocks are gated. A gate passes the clock only in
cycles that bring its registers new data, so once the samples, the ring accesses and the resets have
stopped and the pipelines and handshakes have drained, every gate is closed. Every gate's enable also
includes its domain's reset, so every gate passes the clock in every cycle of that reset. The snapshot
words' gate is the one exception: it opens only for an accepted snapshot.

Four survivors of the sign-off's mutant check break this rule. They change only power, or data while a
valid is low, and the sign-off's bench may not reach inside the design, so it can't see them.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Part of the rule broken
   * - tile
     - 4
     - ``rtl/tile_control.sv:43``, the symbol stage's gate held open
     - closed once drained
   * - top
     - 10
     - ``rtl/input_stage.sv:98``, column 5's window register gate held open
     - closed once drained
   * - top
     - 110
     - ``rtl/output_stage.sv:43``, column 4's collection register gate held open
     - closed once drained
   * - top
     - 108
     - ``rtl/ring_node.sv:252``, ``ring_reset`` taken out of the action register's gate
     - open in every cycle of the reset

The check
---------

We check the rule in benches of our own, one for the top and one for the tile, which drive the design
at its ports. A checker module is bound into the kit's clock gate cell, so one check covers every gate
of the RTL and of a flat or routed netlist alike. It samples the gate's enable at each rising edge of
the gate's clock, and it states:

- Each gate belongs to one clock domain. The bench records the time of each rising edge of ``clk``
  and ``ring_clk``, and the gate takes the domain whose edges match its own. Edges of both clocks at
  the same instant are skipped. A gate with an edge of neither clock, or with edges of both, has no
  domain.
- Each gate is closed late in every quiet window. A window starts when the samples, the ring
  accesses and the resets have stopped. The ring then carries only words for other blocks or words
  already answered. After a drain of 24 ring cycles at the top (32 clk cycles at the tile) every gate
  must stay closed for 24 ring cycles (200 clk cycles).
- Each gate except the snapshot words' is open in every checked cycle of its domain's reset. At the
  top a ``clk`` gate is checked at each edge where ``rst_n`` was low 3 and 4 edges before. That is
  from the 5th edge after ``rst_n`` falls, when the tiles' gates see the reset, to the 3rd edge after it
  rises, the last one at which the top's gates see it. A ``ring_clk`` gate is checked at each edge
  where ``ring_rst_n`` was low 3 edges before. At the tile a gate is checked at every edge with
  ``rst`` high.
- Each gate meets at least one quiet window and, apart from the snapshot words' gate, at least one
  reset. Its test enable stays low, since ``scan_en`` is held at 0.
- The top has 200 gates (9 in each tile and 56 of its own) with one snapshot words' gate, and the tile
  has 9 with none.

The snapshot words' gate is found by its instance name, ``u_gate_snapshot``. A gate that breaks any of
these statements is listed as a miss. The bench then prints ``GATING FAIL`` and exits with 1, and
otherwise it prints ``GATING PASS``.

The top's bench runs 24 windows. Before each, random traffic runs for 200 to 1,200 ``clk`` cycles.
Each cycle holds a valid vector with a probability of 60%, and the samples change in every cycle. The
ring carries configuration writes, actions, snapshots and reads, as in the lockstep runs. Resets of
both domains start at random, at 64 to 104 ``clk`` cycles and 8 to 14 ring cycles, a third of them at
the minimum. A window follows either no reset, a core reset, a ring reset or both, so the drain also
covers the configuration that the ring resends after a reset. The tile's bench drives the windows, the
taps, the configuration and ``rst`` (64 to 104 cycles) in the same way, and every other window follows
a reset.

Runs
----

``make gating-check LEVEL=mimo_tile`` and ``LEVEL=satinwood_mimo`` build the bench against the RTL and
against the release draw's mutant netlist, and run each line of the level's runs list. A run must reach
the verdict that the list gives it, and a run without a verdict line counts as an error. Two further
runs of each level take the control mutant 0, which the sign-off already catches, to see the other
kinds of miss. ``make gating-routed`` runs the same bench on the final netlist of each level, with
every size of the kit's clock gate bound, because the flow resized them. It ran on copies of the
current final layouts. Some lines of the logs:

::

    GATING 24 windows in 31449 clk cycles: 11140 valid vectors, 817 accesses, 943 passing words, 58 core and 31 ring resets
    GATING 200 gates: 194 on clk, 6 on ring_clk, 1 without reset
    GATING quiet cycles 1235744, at least 576 a gate; reset cycles 869612, at least 314 a gate
    GATING PASS

    GATING MISS gating_tb.dut.u_input_stage.g_column[5].u_gate_column.u_icg.u_gate_check (clk): open in 6352 of 6352 quiet cycles, first at 941.395 ns;
    GATING MISS gating_tb.dut.u_output_stage.g_column[4].u_gate_collect.u_icg.u_gate_check (clk): open in 6352 of 6352 quiet cycles, first at 941.395 ns;
    GATING MISS gating_tb.dut.u_ring_node.u_action_gate.u_icg.u_gate_check (ring_clk): closed in 314 of 314 reset cycles, first at 33.238 ns;
    GATING MISS tile_gating_tb.dut.u_control.gen_stage[6].u_clock_gate.u_icg.u_gate_check (clk): open in 4800 of 4800 quiet cycles, first at 220.675 ns;
    GATING MISS tile_gating_tb.dut.u_control.gen_stage[3].u_clock_gate.u_icg.u_gate_check (none): no clock domain (0 clk, 0 ring_clk, 14589 other edges); never in a quiet window; never in its domain's reset;

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Design
     - Expected
     - Seen
     - Time
   * - top
     - ``rtl``
     - RTL
     - pass
     - pass
     - 0.26 s
   * - top
     - ``rtl_min_resets``
     - RTL, every reset at its minimum
     - pass
     - pass
     - 0.26 s
   * - top
     - ``none``
     - mutant netlist, no mutant (150)
     - pass
     - pass
     - 0.37 s
   * - top
     - ``none_min_resets``
     - the same, every reset at its minimum
     - pass
     - pass
     - 0.35 s
   * - top
     - ``column5_gate_open``
     - mutant 10
     - fail
     - fail, open in every quiet cycle
     - 0.39 s
   * - top
     - ``collect4_gate_open``
     - mutant 110
     - fail
     - fail, open in every quiet cycle
     - 0.39 s
   * - top
     - ``action_register_unreset``
     - mutant 108
     - fail
     - fail, closed in every ring reset cycle
     - 0.38 s
   * - top
     - ``action_register_unreset_min_resets``
     - mutant 108, every reset at its minimum
     - fail
     - fail, closed in every ring reset cycle
     - 0.38 s
   * - top
     - ``broadcast_gate_shut``
     - mutant 0, broadcast gate held shut
     - fail
     - fail, closed in every core reset cycle
     - 0.41 s
   * - top
     - ``make gating-routed``
     - final netlists of the top and the tile
     - pass
     - pass, 200 gates
     - 3.8 s
   * - tile
     - ``rtl``, ``rtl_min_resets``
     - RTL
     - pass
     - pass
     - 0.02 s
   * - tile
     - ``none``, ``none_min_resets``
     - mutant netlist, no mutant (101)
     - pass
     - pass
     - 0.02 s
   * - tile
     - ``symbol_gate_open``
     - mutant 4
     - fail
     - fail, open in every quiet cycle
     - 0.03 s
   * - tile
     - ``window_gate_clock_inverted``
     - mutant 0, the stage-3 gate's clock inverted
     - fail
     - fail, no clock domain
     - 0.03 s
   * - tile
     - ``make gating-routed``
     - final netlist of the tile
     - pass
     - pass, 9 gates
     - 0.02 s

``make gating-check`` took 19 s at the top and 11 s at the tile, most of it building the two
benches. ``make gating-routed`` took 2 minutes 25 seconds at the top, nearly all of it building the
bench. The RTL and the unmutated netlist also passed with seeds 2 to 6 at both levels, and the four
survivors failed with each of them. Every gate opened in traffic at least once in every passing run.

Probes run by hand tested the check's limits:

- The RTL fails with a shorter drain: at the top with 3 ring cycles (the configuration transfer's
  gates), at the tile with 6 clk cycles. With 4 and 8 it passes 200 windows, so the drains of 24 and 32
  leave a wide margin.
- Checking a reset one edge earlier at its start (the 4th ``clk`` edge, the 3rd ``ring_clk`` edge) or
  one edge later at its end (the 4th ``clk`` edge after ``rst_n`` rises) fails 55 of the top's own
  gates on the RTL. The checked cycles thus end exactly where the top's gates leave the reset.
- The tile's final netlist with the stage-6 gate's enable tied high fails with that gate open in every
  quiet cycle. Built without the binds of the other gate sizes, it fails with 0 gates found of 9.

``make signoff`` runs ``gating-check`` and ``gating-routed`` at both levels after the level's whole
sign-off run, on that run's mutant netlist, whose draw numbers the mutants as the release run does.
On the whole runs of release 1.1 ``gating-check`` took 10 s at the tile and 25 s at the top, with every
verdict as expected, and ``gating-routed`` passed at both levels (13 s and 2 minutes 53 seconds).

Not checked
-----------

- The rule's first part is checked only in quiet windows. A gate that opens during traffic in a cycle
  that brings its registers no new data is not caught.
- The check does not tell the tiles' gates from the top's. The top's gates are therefore not checked
  at the 4th ``clk`` edge of a core reset, and the tiles' gates not at the 4th edge after ``rst_n``
  rises, although both are still in reset there.
- ``scan_en`` is held at 0, so the test enable's path through the gates is not exercised.
- The clocks run at the specified periods with one fixed phase between them. ``make gating-check``
  runs one seed, and other seeds were run by hand. The four-state simulator was not run.
- The snapshot words' gate is recognized by its instance name only. Any gate given that name would
  escape the reset check, and a renamed snapshot gate fails as a gate closed in reset.
- The sign-off's bench and mutant check are unchanged, so these four mutants still survive there. No
  sign-off run was made.
