ECO 1: design review of the saturation flag
===========================================

ECO 1 of release 1.4 adds ``SNAPSHOT_FLAGS`` at offset 0x012, whose bit ``SATURATED`` tells whether an
accumulator reached +32767 or -32767 since the snapshot before. Before its RTL patch was written, the
ECO's specification (the register, the flag and the cases where requests meet on it, as first written in
the interface specification) was reviewed against the requirements and the plan alone. The review read
no RTL, bench or layout and ran no tool.

Findings
--------

Eight faults came back, each with a failing case: two serious, four moderate and two minor. They stand
in the design review table as R34 to R41, with the fix and the test or run that covers each.

.. list-table::
   :header-rows: 1

   * - Id
     - Fault
     - Outcome
   * - R34
     - a snapshot one cycle after a limit read 0 beside a snapshot word at the limit
     - the snapshot copies the flag with the hit of its own cycle; rules stated in priority order
   * - R35
     - a ring reset after the core took a snapshot loses that interval's report
     - kept, and stated: the core can't tell whether the ring saw its acknowledge
   * - R36
     - "the accumulators changed" against "an update or an action"
     - one counting rule, over all ``2N`` accumulators
   * - R37
     - the copy's gate and crossing were not given
     - the copy stands behind the snapshot words' gate, with no reset, and is listed as a crossing
   * - R38
     - reads in the ring cycles before the ring sees a core reset
     - tied to ``STATUS.CORE_RESET``, both outcomes stated
   * - R39
     - the new flip-flops were not held to full scan and chain balance
     - scan flip-flops, stitched by the ECO stage, balance checked
   * - R40
     - no enable for a strobe of the counting cycles
     - none needed: the stage-14 valid is that strobe
   * - R41
     - no slack budget for the compare's loads on the accumulators
     - the release 1.3 layout was read first (at least +77.5 ps through every accumulator output at SS);
       the ECO stage reports the touched paths before and after

What was not reviewed
---------------------

The review had no figure of release 1.3's power or net count, so it could not check the power target or
the limit on rerouted nets. The sign-off of the ECO's layout covers both.
