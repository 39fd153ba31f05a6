ECO 2: design review of the hold on saturation
==============================================

ECO 2 of release 1.6 adds ``CTRL`` bit 2 ``HOLD_ON_SATURATION`` and the hold state ``HELD``, which stops
the accumulators at the first saturation, and copies ``HELD`` into ``SNAPSHOT_FLAGS`` bit 1. Before the
RTL patch was written, the ECO's specification (the section "Hold on saturation", the two register rows,
the rows of "Requests that meet" marked ECO 2 and the lines under "Resets", as first written in the
interface specification) was reviewed against the requirements and the plan alone. The review read no
RTL, bench, model or layout and ran no tool.

Findings
--------

Twelve faults came back, each with a failing case: one serious, six moderate and five minor. They stand
in the design review table as R42 to R53, with the fix and the test or run that covers each.

.. list-table::
   :header-rows: 1

   * - Id
     - Fault
     - Outcome
   * - R42
     - a release by ``CTRL``, bit clear then set, is lost when both writes meet one transfer
     - software polls ``CONFIG_PENDING`` between the writes; a row states the loss
   * - R43
     - "the cycle in which the core takes a set" read as two different cycles
     - one term, the first cycle in which a set is in force, for ``ADAPT`` and for ECO 2
   * - R44
     - the first set after a ring reset might carry a write made after it
     - stated: with the core out of reset it starts in the first ring cycle and carries the reset values
   * - R45
     - where the hold acts was open, and both short cuts give wrong results at the ports
     - at the stage-14 update alone, as the accumulators drop an update when ``ADAPT`` is clear
   * - R46
     - the hit might not exist as a net of the frozen top, and its timing through spares was not given
     - built from two nets of ECO 1's logic; timed on the ECO'd layout
   * - R47
     - the plan did not list the new flip-flops, their clocks, clears, chains and crossings
     - the plan's section "ECO 2 on the spares" and its clocking, crossing and scan text
   * - R48
     - the rows are stated at internal core cycles that a port-level bench cannot place
     - the bench sweeps each request over every ring cycle of a window, and the reference accepts only
       the outcomes the specification allows for each alignment
   * - R49
     - "at most one update" fails when the hold is armed beside a hit
     - the bound holds with the copy set in both cycles; a row gives the other case
   * - R50
     - the release procedure misled (``RESTART`` discards taps just written)
     - two procedures, each stated with its effect
   * - R51
     - the ``SATURATED`` wording contradicted ECO 1 for actions, and 0 could stand beside a tap at its
       limit while held
     - reworded; the specification says that software reads the taps while held
   * - R52
     - no row for an access in the first cycle after a core reset
     - added, tied to the resend rule of the configuration transfer
   * - R53
     - software cannot tell a block with ECO 2, and old software that sets bit 2 arms the hold
     - stated: bit 2 is written as 0 by such software, and a write and read back tells the release

What was not reviewed
---------------------

The review had no figure of the frozen layout, so it could not judge whether the nets that the change
needs exist, the timing through the spares, or the number of rerouted nets. The ECO's stage and its
sign-off cover those (runs ``eco2_stage`` and ``release_1_6``).
