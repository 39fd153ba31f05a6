ECO 2: the bench of the hold on saturation
==========================================

ECO 2's bench patch keeps every test of release 1.5 as it was and adds the hold's tests after them,
inside runs that already exist, since the sign-off caps the bench at 12 runs. The workload run, on
which the sign-off measures power, is left exactly as it was, with the hold off.

Reference
---------

Every read of ``SNAPSHOT_FLAGS`` in every run is checked on both bits, and bits 31:2 must read 0. The
ring agent keeps the core's copy of ``HOLD_ON_SATURATION`` and ``HELD`` as sets of possible values, as
it keeps ECO 1's flag. In the cases, the hit files give both bits: a case run with the hold armed follows
its hold-off path up to the first hit ``h``, ``HELD`` sets in cycle ``h + 1``, and from then on the
outputs must come from the held taps. The sweeps hold each outcome to a replay of the specification, one
core cycle at a time, for every cycle of the window that the ring edge allows.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it checks
   * - ``hold_cases``
     - ``cases``
     - ``gaps`` with the hold armed equals the run without it; ``saturation`` holds from cycle 15, with
       outputs and both bits checked at every probe
   * - ``hold_crossing``
     - ``datapath_flags``
     - +32767 and -32767 in I and in Q, hold on and off: with the hold on exactly one update lands after
       the limit, a second burst is dropped and reads ``SATURATED`` 0 with ``HELD`` 1; with it off all
       land; a ``TAP_WRITE`` while held is applied and leaves ``HELD`` set
   * - ``hold_before_arming``
     - ``datapath_flags``
     - a limit left before arming leaves ``HELD`` clear; one still held is held after the next update;
       re-arming by clear, poll and set
   * - ``hold_sweep`` (four kinds)
     - ``datapath_flags``, ``ring_actions_flags``, ``sweep_config``
     - a ``SNAPSHOT``, a ``RESTART``, a ``TAP_WRITE``, and a set with the bit clear or set, each swept
       against a hit; the alignment of each meeting case must turn up
   * - ``hold_release``
     - ``datapath_flags``
     - release by ``RESTART`` under traffic: the outputs switch once, and the update of the next cycle is
       the first to land
   * - ``hold_register``
     - ``ring_regs_flags``
     - ``CTRL`` read back with bit 2; both flag bits beside other registers; the release by ``CTRL``
       lost within one transfer and kept with the ``CONFIG_PENDING`` poll
   * - ``hold_snapshot_at_release``
     - ``ring_regs_flags``
     - a snapshot in the first cycle in which a set with the bit clear is in force reads ``HELD`` 0
   * - ``hold_limits``
     - ``ring_actions_flags``
     - ``TAP_WRITE`` of each limit and its neighbours at 8 taps with the hold armed, and ``RESTART``
   * - ``hold_core_reset``, ``hold_ring_reset``
     - ``core_reset_flags``, ``ring_reset_flags``
     - each reset while held, with ``SNAPSHOT_FLAGS`` read in every ring cycle and ``CTRL`` written
       across the end of the reset

The added tests cost 2.2 s of wall time in the two-state simulator: the bench went from 2.5 s to 4.6 s,
and from 5.0 s to 5.4 s in the four-state simulator. The model's unit tests give 55 passed.

Planted faults
--------------

Twenty-two faults were planted one at a time in a copy of the patched RTL and run in the two-state
simulator. Twenty fail at least one run, among them a ``RESTART`` that keeps ``HELD``, a ``TAP_WRITE``
that clears it, ``HELD`` set without the copy, a hold that acts at once or one cycle late, the
stage-14 valid left ungated, a snapshot that drops or clears ``HELD``, ``CTRL`` bit 2 not read back, a
transfer or copy bit stuck, a set with the bit clear that does not release, bit 1 readable while not
ready, and a ring reset that keeps ``CTRL`` bit 2. The snapshot that copies the raw state, not gated by
the copy, survived the first tests and led to ``hold_snapshot_at_release``. Two survive:

- the transfer register's reset value keeping bit 2: the register loads again at the next transfer's
  start, before any request, while the core side is still held in reset;
- a core reset that leaves the core's copy of the bit: after a core reset ``ADAPT`` is 0 and the
  earliest action starts at the same ring edge as the resend, so no hit reaches ``HELD`` before the
  resent set is in force.

Neither is proved unobservable; both are listed here as misses of the bench.

Not covered
-----------

- A snapshot in the first held cycle and one in the cycle after read the same at the ports, so that row
  is checked only as an allowed outcome.
- The release by a set with the bit clear is checked against a window of three core cycles.
- For a ``CTRL`` write in the first ring cycle in which ``STATUS.CORE_RESET`` reads 0, the end state is
  checked, not the set between the reset and the write.
- No long random run toggles the hold with actions, and the faults ran in the two-state simulator only.
