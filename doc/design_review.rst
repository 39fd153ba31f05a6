Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases
through it. Every finding below came with a failing case, and the plan was fixed before the RTL was
written. R1 to R13 come from the first review. R14 to R18 come from a second reading of the plan, and were
settled in the specification before the units they concern were built. Entries R19 to R23 were found
while the design was built. R24 to R32 come from the review of the changed penalty sections (Numerics,
from "Cross-correlation penalty" to "Update") against the requirements alone, after R23 was fixed. R33
comes from a check of case ``average_rounding`` against the penalty's formulas alone, by a calculation
written from the plan's Numerics section and the interface's formats without the model. R34 to R41 come
from the review of ECO 1 of release 1.4, the saturation flag, against the requirements, the plan and the
ECO's specification alone, before the ECO's RTL patch was written. R42 to R53 come from the same review
of ECO 2 of release 1.6, the hold on saturation. R54 to R65 come from the review of the 1.2 GHz grade of
release 1.7 against the requirements and the plan alone, with its section "1.2 GHz grade", before any
change for the grade's timing (run ``grade_review``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The cut over column 2 at ``N = 3`` carries 900 to 1,030 signals once the tree's doubled-back legs
       and the broadcast's return are counted, against about 850 tracks at half use.
     - serious
     - Every signal crosses each spine cut once. Partial sums only move toward the centre, and the centre
       drives one broadcast bus per half into a tap register at each column. The spine is sized from the
       worst column-boundary cut at 56 tracks per um.
     - Global-route congestion of the placed top, read at every column boundary.
   * - R2
     - With X 1 dB stronger than Y, ``h_xx = [0, 0.9, 0]`` and ``h_xy = [0, 0.1, 0]``, a penalty that
       drops row 2's dependence on the taps raises ``|rho_0|`` from 0.018 to 0.021 in one step.
     - serious
     - The penalty is the full stochastic gradient, with the row-2 term, formed from the windows of symbols
       3 to 5 and the pair's outputs.
     - Model and bench case ``penalty_imbalance``: ``|rho_0|`` must fall.
   * - R3
     - Accumulators that reset to zero give ``y = 0``, ``e = 0`` and ``G = 0`` for ever, and nothing can
       restart adaptation.
     - serious
     - A centre-spike reset value (two half taps for even ``N``), and ring actions to write any
       accumulator and to restart all of them.
     - Readback of the spike after reset, and case ``tap_write_restart``.
   * - R4
     - After a full-length reset with ``in_vld`` low, registers behind valid-gated clocks keep their
       power-up values, so taps and accumulators are X in a four-state simulation.
     - serious
     - Every clock gate's enable includes its domain's reset. The core reset's minimum length covers the
       accumulators through the tile tap registers.
     - Reset from a random start state with no traffic, then tap readback, and the four-state simulation.
   * - R5
     - With toggle handshakes, config writes made while the core is in reset are lost, and a snapshot
       pending across a core reset returns old data as valid.
     - serious
     - Each reset is synchronized into the other domain, both sides of every handshake are held at rest in
       either reset, the ring resends its complete set after either reset, and either reset cancels a
       pending snapshot.
     - Bench reset runs, with the reset started in each ring cycle of a transfer.
   * - R6
     - ``G >> 11`` is -1 for every negative ``G``, so taps only fall. Truncated gradients and leaky
       averages add further negative bias.
     - moderate
     - Round half up at every reduction, and ``mu`` at most 11.
     - Case ``zero_gradient``: the taps must not move.
   * - R7
     - Switching adaptation off while stages 7 to 13 hold gradients, then on again, drains seven stale
       gradients into the accumulators.
     - moderate
     - A gradient valid formed at the error stage and carried on an ungated chain gates the gradient
       stages and the accumulators.
     - Case ``adapt_toggle`` against the model.
   * - R8
     - At ``y = -128 - j128`` and ``R = 1`` an 8-bit error wraps to the wrong sign, and a gradient of
       -128 negates to itself in the row-2 fold.
     - moderate
     - Symmetric saturation of every reduced value, symbols included, and an exact 24-bit error product.
     - Case ``saturation`` against the model.
   * - R9
     - A tap read one ring cycle after a snapshot request returns the previous snapshot as valid.
     - moderate
     - Snapshot reads answer not-ready from the request until the acknowledge returns, and the interface
       specification gives the minimum gap.
     - Bench ring run: request and read back to back, then a retry.
   * - R10
     - Measured at the ports, the loop reads 22 cycles against a limit of 20, although the loop itself
       is 17.
     - moderate
     - The bench prints the port figure and ``loop_cycles`` as that figure minus the 5 forward stages from
       the tap register to the output port, and checks that all 16 outputs change together.
     - Bench workload run, figure ``loop_cycles``.
   * - R11
     - Tile origins at a 54.6 um column pitch put 14 of 16 tiles off the 0.144 um pitch of the top's M3
       and M5 tracks.
     - moderate
     - Tile origins on multiples of 0.144 um.
     - Floorplan check, and router violations at tile pins.
   * - R12
     - The tile's M6 between the top's M7 landings is in neither level's IR run.
     - moderate
     - The M7 strap pitch over the tiles is at most 12 um, and the tile's IR run is fed only at the
       landings.
     - Both IR runs, with their sources stated in the run record.
   * - R13
     - The reset's assertion latency was not stated, and vectors are accepted until it takes effect.
     - minor
     - The interface specification gives each reset's assertion latency and minimum length.
     - Bench reset runs, including an access in the first cycle after each reset ends.
   * - R14
     - A configuration write during a transfer: the pending flag, already set, is cleared by the
       acknowledge of the earlier set, so the second write never reaches the core.
     - serious
     - The set is copied into a transfer register when the request starts, and the flag is cleared then.
       A write in the same cycle sets it again.
     - Bench ring run: config writes in consecutive ring cycles, checked at the core.
   * - R15
     - Six tap writes in consecutive ring cycles overwrite one another while the handshake is busy, and a
       config set that carries the last action rewrites an old tap after every later write or reset.
     - serious
     - Actions travel on a one-time handshake of their own, never resent and cancelled by either reset.
       While one is outstanding, further actions are answered not-ready and not executed.
     - Bench ring run: back-to-back tap writes, retried, then read back.
   * - R16
     - A core reset clears the held snapshot words while the ring, which learns of the reset 10 to 20 ns
       later, still answers reads as ready.
     - serious
     - The snapshot words have no reset, and their clock opens only for an accepted snapshot.
     - Bench reset run: reads in the window after ``rst_n`` falls return the snapshot.
   * - R17
     - Gradients already marked valid in stages 8 to 13 reach the accumulators after adaptation is
       switched off, and are added to a tap written in the same transfer.
     - moderate
     - The accumulators AND the gradient valid with ``ADAPT`` again, so updates stop in the cycle in
       which the core takes the new set.
     - Case ``adapt_toggle``, and a tap write after switching off.
   * - R18
     - The binary point of the output symbols was not defined, so the output and ``R`` could differ by 4
       and 16 between readers.
     - moderate
     - One output step equals one input step (7 fraction bits dropped), and ``R`` is in units of an output
       step squared.
     - Model unit test: a unit tap on a sample of 20 gives 20.
   * - R19
     - With ``r_d = sat(rnd(rho_d, 8), 8)`` any ``|rho_d|`` below 128 gives no penalty. At the default
       signal level a cross tap of 0.1 gives ``rho_0`` of about -12, inside the dead zone.
     - moderate
     - ``r_d`` is rounded at 4 bits, so the penalty acts from ``|rho_d|`` of 8 upward. R23 and R24
       later replaced this by the exact average.
     - Model unit test of the penalty below the old dead zone, and case ``penalty_imbalance``.
   * - R20
     - The tile's ``cfg_error_shift`` ran from its port through stage 9's variable rounding shift and
       missed the clock by 12 ps after placement on a 150 ps input budget.
     - moderate
     - The tile registers its configuration inputs at its edge. They are in use one cycle after the
       core's copy changes, which the model follows.
     - Tile placement run ``tile_n4_place``, setup +6.8 ps.
   * - R21
     - Placed without fences, five of seven spine cuts used over half of their horizontal tracks (up to
       72.5%), although every signal crosses each cut once. The placer spread the centre's units and the
       correlation over columns 2 to 7, and a net at a cut takes 1.3 to 1.5 tracks.
     - serious
     - Each column's registers are fenced to the column, the correlation whole into column 5, and the
       spine was 64.8 um. With the wider tile it is 62.64 um, and routing proves it.
     - Run ``top_fence_n4``: every cut at 29.8 to 46.6%. Runs ``top_outline_ratio`` and
       ``top_penalty_route`` for the final spine.
   * - R22
     - The scan swap replaced every flip-flop after the power grid was built, and the new flip-flops' 2,673
       supply pins stayed unconnected until the fill stage.
     - moderate
     - The swap connects the supplies of the new cells.
     - Placed-layout check of the landing checks, on the stitched placement.
   * - R23
     - At the QPSK level of the workload, with the review's taps of 0.9 and 0.1, ``P`` is about 1 and
       moves an accumulator about 1 LSB per update, and a tap in use needs 256. The penalty also includes
       the current vector's own product in ``rho``, which biases it.
     - serious
     - ``P`` is exact and takes the CMA update's shifts, ``p = sat(rnd(8 P, ERROR_SHIFT + mu + BETA),
       16)``, so ``BETA`` weighs it against the CMA update at every signal level. It reads the averages
       from before the vector's update.
     - Case ``penalty_imbalance`` at a filter gain of 1, the model's penalty unit tests, run
       ``penalty_scaling``.
   * - R24
     - The average ``rho`` had no fraction bits, so its step rounded to 0 within ``2^(LEAK-1)`` of ``c``.
       At an output level of 6, ``|c|`` is at most 72, and for ``LEAK`` of 8 or more ``rho`` never left 0.
     - serious
     - ``rho`` keeps 15 fraction bits, and ``r_d = rnd(rho_d, 15)``.
     - Model unit test of the average at level 6, run ``penalty_scaling``.
   * - R25
     - ``BETA`` was called a weight of ``2^-BETA``, but a tap takes the penalty in one vector of ``2N``, so
       the weight was ``2^-BETA / N`` times ``E[P] / E[y d conj(x)]``, and nothing showed that ``BETA`` of 0
       reached the CMA update's order.
     - serious
     - The penalty takes ``8 P``, the weight is stated with its constant, and the ratio was measured at
       amplitudes 6 to 127.
     - Run ``penalty_scaling``.
   * - R26
     - ``c_d`` would wrap in 16 bits at symbols of -128 - j128.
     - minor
     - None needed, because symbols saturate to -127 to +127. The section now gives the bound of 32,258.
     - Case ``saturation``, which drives full-scale symbols.
   * - R27
     - The average is a one-cycle loop at 909 ps, and its structure was not given.
     - minor
     - The section gives the loop: one subtraction, the shift by ``LEAK`` with its rounding constant added
       at stage 8, one addition, no saturation.
     - Sign-off slack of the top.
   * - R28
     - The penalty's stage count against the gradient's, and how ``t`` and the valid reach the
       accumulators, were not given.
     - minor
     - ``t`` and the valid travel with ``p``, which joins the gradient of the same vector at stage 14.
     - Bench cases, compared with the model cycle by cycle.
   * - R29
     - Where the fields are taken, ``LEAK``'s range, ``BETA`` codes 12 to 15, the averages' reset, whether
       actions clear ``rho`` and ``t``, and which valid ``t`` counts were not stated.
     - minor
     - The section states each: fields two cycles before the update, ``LEAK`` at stage 8, ``BETA`` at most
       11, reset to 0 with the core, no change by actions, ``t`` counted at stage 3.
     - Bench runs ``sweep_config`` and ``ring_actions``, and the cases.
   * - R30
     - ``|T|`` reaches 16,384, not 16,256.
     - minor
     - None needed, because symbols never take -128. The bound of 16,256 stands.
     - Model unit test of the largest term.
   * - R31
     - For even ``N``, "the two outputs stay half a symbol apart at most" did not say what the spike gives.
     - minor
     - Reworded: the response is centred between the two middle taps, and row 2 has the same delay.
     - Case ``restart_zero_gradient``.
   * - R32
     - The section named a run record by its file, and left a design figure to a measurement alone.
     - minor
     - The section derives the weight and cites the run by its name.
     - None needed.
   * - R33
     - Case ``average_rounding`` holds what the formulas give: the calculation reproduces its 400 output
       vectors and 8 final accumulators, and a truncated step of the average changes ``r_d`` on 20
       vectors and all 8 accumulators, as the case states. Its ties do not reach the ports. Of 2,400
       steps of the average one is a tie, no ``r_d`` is a tie, and its two ties of ``p`` are negative.
       With the step or ``r_d`` rounded half down, half even or half away from zero, or ``p`` rounded half
       even, it gives the same outputs and taps, and so do the other cases without a timed event. ``p``
       never saturates in it.
     - moderate
     - Case ``penalty_ties`` steers the average at ``LEAK`` 1 onto a step tie that lands on a tie of
       ``r_d``, then gives ties of ``p``. Floor, half down, half even or half away from zero at any of the
       three roundings changes its outputs or taps. The saturation of ``p`` is left to case
       ``saturation``, whose taps change when ``p`` is not saturated.
     - Case ``penalty_ties``. The RTL with ``r_d`` or the average's step rounded half down fails it and
       passes every other case.
   * - R34
     - A ``TAP_WRITE`` of +32767 applied in core cycle 1000 and a snapshot taken in 1001: the snapshot
       words hold +32767, but a flag that sets at the end of 1001 is copied and cleared at that same edge,
       so ``SNAPSHOT_FLAGS`` reads 0 beside the limit.
     - serious
     - The snapshot copies the flag together with the hit of its own cycle, then clears it. A core reset
       comes first. The interface specification states the three rules in that order.
     - Bench run ``datapath_flags``: a snapshot in each of 17 core cycles around a limit that an update
       reaches. A copy without its own cycle's hit fails it.
   * - R35
     - The core takes a snapshot and clears the flag, then a ring reset clears ``SNAPSHOT_READY`` before
       the acknowledge is seen, and no snapshot ever reports the hits of that interval.
     - serious
     - None in the design. The core can't tell whether the ring saw its acknowledge, and merging the copy
       back could report a hit twice. A ring reset returns every ring register to its reset value and
       starts the software's session again. The specification states the outcome, and every hit still
       belongs to exactly one snapshot that the core takes.
     - Bench run ``ring_reset_flags``: the ring reset falls from 2 ring cycles before a ``SNAPSHOT`` to 2
       after it, with one hit in the interval. ``SNAPSHOT_READY``, the next two snapshots and the lost
       report are checked at the ring in each window. Run ``sweep_snapshot`` resets the ring in each ring
       cycle of a snapshot that holds a limit and reads ``SNAPSHOT_FLAGS`` after it. The bench's reference
       accepts both outcomes only where the reset takes effect at the edge that raises the request.
   * - R36
     - With an accumulator held at +32767 and updates that change nothing, "the accumulators changed"
       gives 0 and "an update or an action" gives 1. A ``TAP_WRITE`` of +32766 beside another
       accumulator at a limit is said both to set and not to set the flag.
     - moderate
     - One rule: every cycle whose values an update or action wrote counts, whether or not a value changed,
       and the hit looks at all ``2N`` accumulators. The list of written values is worded from that rule.
     - Bench run ``ring_actions_flags``: ``TAP_WRITE`` of each value at every tap, with and without another
       accumulator at a limit.
   * - R37
     - A copy gated by the plan's rule would load the cleared flag during a core reset, and the crossing
       list has no entry for it.
     - moderate
     - The copy stands behind the snapshot words' gate, which opens only for an accepted snapshot, and has
       no reset. The plan's clocking and crossing text and the ECO's sign-off configuration name it.
     - The sign-off's crossings check of the ECO's configuration, and ``make gating-routed`` on the ECO'd
       layout (run ``release_1_4``).
   * - R38
     - A read in the ring cycles before the ring sees a core reset is answered with the old copy, and an
       acknowledge seen before the reset completes a snapshot that the text called cancelled.
     - moderate
     - The specification ties the read rule to ``STATUS.CORE_RESET`` and states both outcomes.
     - Partly: bench runs ``core_reset_flags`` (accesses of 0x012 in every ring cycle across a core reset)
       and ``sweep_snapshot``, whose reference accepts a read answered up to 4 ring cycles into the reset.
   * - R39
     - The ECO's targets did not hold its new flip-flops to full scan and the chain balance.
     - moderate
     - The new registers are scan flip-flops, stitched into a ``clk`` chain next to a register of their own
       clock leaf, and the balance rule holds after the ECO.
     - The floorplan check and the scan shift simulation on the ECO'd layout (run ``release_1_4``).
   * - R40
     - No enable was given for a strobe of the cycles that count, and one behind the accumulators' gate
       would stay high and set the flag again after a snapshot with no update in between.
     - minor
     - None needed. The stage-14 valid is that strobe. It is a register on the free-running clock, cleared
       by the core reset, and the flag is one register on the same clock.
     - Bench run ``ring_actions_flags``: with ``ADAPT`` off, a ``TAP_WRITE`` of -32767 and a ``RESTART``,
       then two snapshots, the second of which reads 0.
   * - R41
     - The compare adds up to 480 loads to the accumulators' outputs, which close the update loop and feed
       the broadcast, with no slack budget for them.
     - minor
     - Release 1.3's routed top reads at least +77.5 ps of setup slack through every accumulator output at
       SS on the sign-off's extraction, so the compare taps the outputs directly. The ECO stage reports
       the slack on the touched paths before and after.
     - Run ``eco1_stage``, and the sign-off of the ECO'd layout (run ``release_1_4``).
   * - R42
     - ``CTRL`` written with ``HOLD_ON_SATURATION`` clear, then set, while a transfer is in flight: the
       core takes only the set with the bit set, ``HELD`` never clears, and both writes were answered.
     - serious
     - The release by ``CTRL`` polls ``CONFIG_PENDING`` between the two writes. A row of "Requests that
       meet" states the loss without the poll.
     - Bench run ``ring_regs_flags``, test ``hold_register``: the two writes within one transfer lose the
       clear, and with the poll the clear releases. An RTL whose set with the bit clear does not release
       fails it.
   * - R43
     - ``HELD`` set since cycle 100 and a set with the bit clear taken in cycle 200: one reading applies
       the update of cycle 200, the other drops it, and a snapshot in 200 copies ``HELD`` as 0 or 1.
     - moderate
     - One term for every rule: a set is in force from the first core cycle after the edge that takes
       it. The ``ADAPT`` row and the ECO 2 rules are stated in it.
     - Bench run ``sweep_config``, test ``hold_sweep``: a set with the bit clear and one with it set, each
       swept against a hit, with every outcome held to the specification's replay of its cycle, and the
       alignment with the hit in the last cycle before the set must turn up.
   * - R44
     - A ``CTRL`` write in the first ring cycle after a ring reset could go with the first set after the
       reset, so a hold from before the reset would survive it.
     - moderate
     - Stated: with the core out of reset, the first transfer after a ring reset starts in that cycle
       and carries the reset values, and such a write goes with the next set.
     - Bench run ``ring_reset_flags``, test ``hold_ring_reset``: a ring reset while held releases the
       hold with the set of reset values, and a ``CTRL`` write in the first ring cycle out of reset goes
       with the set after it. An RTL whose ring reset keeps ``CTRL`` bit 2 fails it.
   * - R45
     - Gating the core's copy of ``ADAPT`` stops the tiles' gradients, and gating only the accumulators'
       write lets held cycles still count for ``SATURATED``.
     - moderate
     - The hold acts on the stage-14 update alone, before the valid that ECO 1 counts, and leaves the
       copy of ``ADAPT`` and the tiles as they are. The first update after a release is that of the
       first cycle with ``HELD`` clear.
     - Bench runs ``cases`` and ``datapath_flags``, tests ``hold_cases``, ``hold_crossing`` and
       ``hold_release``: a burst of updates while held reads ``SATURATED`` 0, and after a ``RESTART`` the
       update of the next cycle is the first to land. An RTL that gates the write but not the valid fails
       four runs.
   * - R46
     - The hit might exist in the frozen top only merged into the flag's next state, and its timing
       through spares was not given.
     - moderate
     - The hit is built from two nets of ECO 1's logic, the stage-14 valid and the complement of "an
       accumulator stands at a limit". The flag's input had +341.4 ps of setup.
     - Run ``eco2_stage`` (``HELD``'s input +195.3 ps at SS, the flag's input +330.8 ps) and the
       sign-off's ``rtl`` and ``equiv`` checks of ECO 2's configuration (run ``release_1_6``).
   * - R47
     - No document listed the five new flip-flops with their clocks, clears, chains and crossings, and
       the plan still said that spare flip-flops join no chain.
     - moderate
     - The plan's section "ECO 2 on the spares" lists them, and its clocking, crossing, scan and update
       text names them.
     - The sign-off's ``crossings`` and ``frozen`` checks of ECO 2's configuration, and the scan shift
       and floorplan check on the ECO'd layout (run ``release_1_6``).
   * - R48
     - The rows are stated at internal core cycles, reached through handshakes that cross clock
       domains, which a port-level bench cannot place.
     - moderate
     - None in the design. The bench sweeps each request over every ring cycle of a window, and its
       reference accepts for each alignment only the outcomes that the specification allows.
     - Bench runs ``sweep_config``, ``ring_actions_flags`` and ``datapath_flags``, tests ``hold_sweep``.
       Of 22 faults planted in the ECO's logic, 20 fail at least one run; the two that survive are listed
       with the reason they can't be seen at the ports (run ``bench_hold``).
   * - R49
     - A hold armed in the cycle of a hit lets two updates land after the limit, against "at most one".
     - minor
     - The bound holds with the copy set in both cycles. A row states the case of arming beside a hit.
     - Bench run ``datapath_flags``, test ``hold_before_arming``: a limit reached and left before the hold
       was armed leaves ``HELD`` clear, and one still held is held after the next update. An RTL that takes
       the earlier hit fails it.
   * - R50
     - The release procedure wrote taps and then restarted, which discards them, and did not say that
       re-arming beside a limit holds again at once.
     - minor
     - Two procedures, ``RESTART`` alone or ``TAP_WRITE`` off the limit, clear, poll and set, each with
       its effect.
     - Bench runs ``datapath_flags`` (test ``hold_release``, the release by ``RESTART`` under traffic) and
       ``ring_regs_flags`` (test ``hold_register``, the release by ``CTRL`` with the poll).
   * - R51
     - A ``TAP_WRITE`` of 0x100 while held makes the next snapshot read ``SATURATED`` 1 beside a tap at
       +32767, against the text, and with no action it reads 0 beside that tap.
     - minor
     - The text follows ECO 1's rule, and says that ``SATURATED`` 0 while held does not mean that no
       accumulator stands at a limit.
     - Every bench run checks both flag bits at every read of ``SNAPSHOT_FLAGS``, and bits 31:2 at 0.
       Test ``hold_crossing`` of run ``datapath_flags`` reads ``SATURATED`` 0 after a burst while held.
   * - R52
     - No row gave an access in the first cycle after a core reset.
     - minor
     - A row gives a ``CTRL`` write in the first ring cycle in which ``STATUS.CORE_RESET`` reads 0.
     - Partly: bench run ``core_reset_flags``, test ``hold_core_reset``, writes ``CTRL`` beside reads of
       ``STATUS`` across the end of a core reset and checks the value in force after it, not the set
       between the reset and the write.
   * - R53
     - Old software that writes ``CTRL`` with high bits set arms the hold, and software cannot tell the
       release.
     - minor
     - Stated: such software writes bit 2 as 0, and a write and read back of bit 2 tells the release.
     - Bench run ``ring_regs_flags``, test ``hold_register``: ``CTRL`` read back with bit 2 set and clear
       beside the other bits.
   * - R54
     - The symbols leave with 360 ps of output delay, so at 833 ps a register clocked 387 ps into the tree
       (406 ps with OCV) has about 40 ps left for its clock to output and the port's drive.
     - serious
     - The top's port budgets count from the mean clock arrival at the top's own registers, as the
       constraints set them, not from the ``clk`` pin, so the tree's insertion does not come off them.
       The plan's constraints section says so.
     - Setup at SS on the routed top in both modes, port paths included, in the sign-off of
       ``satinwood_mimo_1200`` and ``satinwood_mimo`` (run ``release_1_7``).
   * - R55
     - The tile keeps its outline, and the netlist synthesized at 833 ps is larger: it starts at 65.3% of
       the core against 62%, outside the floorplan check's 1.5 points.
     - serious
     - Synthesis of the tile at high effort, and the power weight of its synthesis lowered so that the
       tile starts within the check, with the power that this costs measured on the routed tile.
     - ``make LEVEL=mimo_tile floorplan-check`` (starting utilization), run ``grade_layout``.
   * - R56
     - The correlation's first lever brings it to about +8.5 ps at placement, below the top's 20 ps
       margin on global routes, before routing, skew and OCV take their share.
     - serious
     - Each lever is judged on the routed layout's slack on the sign-off's extraction, not on placement.
     - Run ``grade_layout``: the routed tops with the flat and the kept correlation.
   * - R57
     - The fallbacks move the problem: a fence one column west crosses the centre cut at 83 to 92% of its
       tracks, and copies of the symbol registers inside the fence put 100 um of wire in the tile's 150 ps
       symbol budget.
     - moderate
     - Neither fallback is taken before its cut counts are read at global route and its tile-edge paths in
       flat timing. The first levers met the grade (R56), so neither was needed.
     - Run ``grade_layout``.
   * - R58
     - The update loop keeps +15.3 ps at placement, the accumulator feeds itself so skew cannot help, and
       a scan link on an accumulator output alone costs more than that.
     - moderate
     - The repairs after the tree, SLVT within the 28% first, and no scan link into the north strip (R59).
       ``make update-loop`` reads the loop at each routed layout.
     - ``make update-loop``; setup at SS on the routed top in the sign-off at both clocks.
   * - R59
     - The scan link rule names no limit that a check can apply, and ordering by clock leaf after the tree
       can undo any order set at the stitch.
     - moderate
     - The rule as checked: every chain takes its north strip registers first, nearest to its scan input,
       and leaves the strip once; no link runs from a register below the strip into it. The north strip's
       registers lead their chains before the tree, and the order by leaf keeps them there.
     - ``make scan-links`` on the routed top (it fails on release 1.6's layout with 23 such links); the
       scan shift simulation through every chain.
   * - R60
     - Hold does not depend on the period, yet the tile's 1.1 GHz and 1.2 GHz constraints could carry two
       sets of hold budgets for one layout, and budgets derived after the tile is built come too late for
       it.
     - moderate
     - One set of hold budgets in both of the tile's constraints, derived from the grade's first routed
       top; the tile is built again against them, and the grade has converged when ``make edge-budgets``
       passes on the next routed top at both clocks.
     - ``make edge-budgets`` at both clocks; hold at FF in both modes in the tile's sign-off at both
       clocks.
   * - R61
     - The SLVT share is read at placement, before the repairs that spend it; the top starts at 24.8%.
     - moderate
     - The share is also read on each routed layout, and the flow's repairs are held to the 28% there.
     - ``make floorplan-check`` at placement; the routed share in run ``grade_layout``.
   * - R62
     - 161 mW at 1.2/1.1 is 175.6 mW, and a larger netlist with more SLVT could draw about 183 mW at 1.2 GHz
       and 168 mW at 1.1 GHz.
     - moderate
     - Power is measured on the same layout at both clocks by the sign-off's run of the bench's workload;
       the grade's 175 mW and the product's 161 mW stand as targets.
     - The power figure of the sign-off of ``satinwood_mimo_1200`` and ``satinwood_mimo`` (run
       ``release_1_7``).
   * - R63
     - Static drop rises with the current, about 14% at 1.2 GHz on an unchanged grid, and the plan did
       not say which clock's power the IR run takes.
     - moderate
     - Each sign-off configuration runs IR on its own clock's power, so the grade's carries the 1.2 GHz
       currents.
     - IR in the sign-off of all four configurations.
   * - R64
     - The core reset's minimum was derived with 44 core cycles for 4 ring cycles; at 833 ps they are 49.
     - minor
     - The plan derives it in time, 51 cycles at 909 ps and 56 at 833 ps, both within 64, and the
       interface specification gives the grade's clock.
     - Partly: the sign-off's bench runs at 833 ps for the grade, core resets of the minimum length
       included. The locked bench keeps a fixed phase between the two clocks.
   * - R65
     - The grade does not say whether ECO 2 comes from the RTL or from spare cells.
     - moderate
     - ECO 2's patches are part of the sources, so the grade synthesizes them; its registers are ordinary
       scan flip-flops stitched by the flow, and every spare group stays whole.
     - The sign-off's bench and equivalence on the grade's netlists; ``make check-spares``.
