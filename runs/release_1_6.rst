Release 1.6: sign-off
=====================

Release 1.6 is release 1.5's tile and top, and ECO 2's top made from release 1.5's in metal only. The
working build at commit ``02926e4`` gave every figure below, and commit ``121e08a`` set the ECO'd top's gating check to its own draw; the commits after it change records and
documents only.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
     - Time
   * - ``signoff/satinwood_mimo_eco2.toml``, the ECO'd top
     - ``--record``
     - SIGNOFF PASS, 30 passed
     - 25 min 36 s
   * - the same
     - ``--release``
     - SIGNOFF PASS, 31 passed
     - 22 min 23 s
   * - ``signoff/satinwood_mimo.toml``, release 1.5's top as rebuilt
     - ``--release``
     - SIGNOFF PASS, 30 passed
     - 21 min 16 s
   * - ``signoff/mimo_tile.toml``, release 1.5's tile as rebuilt
     - ``--release``
     - SIGNOFF PASS, 28 passed
     - 3 min 58 s

Release 1.5's figures moved by nothing that the record check weighs, so its two configurations were run
with ``--release`` alone, whose record check compares them with ``runs/signoff.csv``. The ECO'd top's
configuration is new, and its ``--record`` run wrote its figures there first.

The ECO'd top's configuration, ``signoff/satinwood_mimo_eco2.toml``, includes the specification's limits
unchanged, points its design and bench at the patched copy in the build folder, and adds the two new
crossing bits, the frozen start with the five clocked spares as its only exceptions, and the ECO's
goals.

::

    SIGNOFF PASS satinwood_mimo_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  rtl          7 of 7 items passed, 467 s
            note: not a full proof: 772 of 26306 compare points rest on 20000 random cycles
    PASS  frozen       12 of 12 items passed, 199 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  goals        10 of 10 items passed        (cells added, removed, moved, resized 0; nets rerouted 54)
    PASS  mutants      2 of 2 items passed          (28 of 30 caught; control 20 of 20)
    PASS  drc          3 of 3 items passed, 1333 s
    figures: setup_slack_ns=0.012723 hold_slack_ns=0.006342 power_mw=148.53 ir_drop_pct=1.171
             cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=54

The ECO'd top against release 1.5's top (run ``release_1_5``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup at SS, hold at FF
     - +12.7 ps, +6.3 ps
     - +12.7 ps, +6.3 ps
   * - power at TT on the workload
     - 148.53 mW
     - 148.53 mW
   * - IR drop
     - 1.17%
     - 1.17%
   * - wire length
     - 713,066 um
     - 714,046 um
   * - timed endpoints
     - 38,036
     - 38,056
   * - mean ``clk`` arrival at SS
     - 390.1 ps
     - 390.2 ps
   * - mutants, general and control draws
     - 28 of 30, 17 of 20
     - 28 of 30, 20 of 20
   * - survivors
     - 2, 10, 108, 109, 110
     - 2, 10

The draw of mutants follows the RTL that the sign-off reads, so the ECO'd top's draw on the patched RTL
differs from release 1.5's. Its two survivors are release 1.5's mutants 2 and 10, the same faults:
mutant 2 is proved equivalent (``make mutant-proofs``), and mutant 10 fails the ECO'd top's gating
check, which now runs the list of its own draw.

The project's own checks
------------------------

On the ECO'd top (``make signoff``, target ``signoff-eco2``):

::

    floorplan check satinwood_mimo: PASS            (61 spare flip-flops off the chains, 5 on them)
    PASS scan shift of satinwood_mimo: 20 chains, lengths and polarity as listed
    GATING PASS                                      (the routed netlist)
    column5_gate_open: expected fail, seen fail      (the gating check on the draw's mutant 10, and five more runs as expected)
    PASS flat timing: setup and hold met flat at every corner and mode
    edge budgets: PASS                               (every tile pin at least 13.9 ps above its budget)
    SPARES PASS satinwood_mimo                       (83 pins moved, 19 spares used in 4 groups)
    moved_spare: fails on moved      (and three more spoiled layouts, each on its own reason)
    ECO CONFIG PASS 5 flip-flops on spares, all under [frozen] except
    DEF DIFF PASS                                    (54 nets rerouted, all touched by the ECO)
    GDS LAYERS PASS, base layers identical outside the wiring cells
    UPDATE LOOP accumulator inputs: setup 31.8 ps at u_tap_accumulators.accumulators[72]$_DFFE_PP_/D
    XCHECK scan_out known from edge 1                (the patched RTL from an unknown state)

Flat timing on the sign-off's extraction reads +12.3 ps of setup at SS and +4.1 ps of hold at FF,
release 1.5's figures.

Hand-off
--------

``make handoff`` writes the top's folder from the ECO'd layout; its LEF is release 1.5's byte for byte.
``make handoff-read`` reads it alone at SS, TT and FF in both modes and flat, and the two agree within
1.6 ps across the tiles' edges (the limit is 5 ps):

::

    func  SS setup 16 blocks, largest difference 1.6 ps
    func  FF hold  16 blocks, largest difference 0.7 ps
    shift SS setup 16 blocks, largest difference 1.5 ps
    PASS edge agreement: the read on the blocks' views is within 5 ps of the flat read across the blocks' edges

The mean clock arrivals of the hand-off constraints moved by at most 0.6 ps from release 1.5's
(integration notes, section "Constraints").
