The saturation flag in the bench
================================

Release 1.4's bench checked the flag's value only in its directed tests, and accepted either outcome of
a ring reset while a snapshot was in flight (R35) with no test of the lost report. Release 1.5 closes
both gaps. The sign-off allows at most 12 bench runs, and the run list already had 12, so no run was
added: the long runs gained their reads, and the directed test of R35 is part of ``ring_reset_flags``.

Checks
------

- The model records the core cycles in which an update or an action leaves an accumulator at +32767 or
  -32767, and ``model/gen_cases.py`` writes them to ``hits_N.hex`` beside each candidate's files. The
  other case files come out byte for byte as before. A model test holds the hit runs to the flags of
  the model's own snapshots.
- ``cases`` and ``workload`` take a ``SNAPSHOT`` and read ``SNAPSHOT_FLAGS`` about every 40 lines while
  updates run, and twice after the last update (71 snapshots in ``cases``, 16 in ``workload``). Each read
  is checked against the case's hits. The core copies the flag 3 core cycles after the ring edge that
  accepts the ``SNAPSHOT`` (231 of 231 snapshots measured), and the reference allows one cycle either
  side. A missing or miscounted hit file fails the run.
- Outside the cases the reference holds each accumulator as a range of possible values, widened for each
  valid vector by the largest step that the configuration allows, so a limit that no range reaches is no
  hit. The three sweeps read the flag after each snapshot.
- ``ring_reset_flags`` puts one hit into the interval and then drops the ring reset at each position from
  2 ring cycles before the ``SNAPSHOT`` word to 2 after it, on the ring's timeline. It reads the flag in
  every ring cycle, then checks ``STATUS`` (``SNAPSHOT_READY`` clear), that ``SNAPSHOT_FLAGS`` and
  ``TAP_READ`` answer not-ready, and the next two snapshots:

.. list-table::
   :header-rows: 1

   * - Reset falls
     - Core
     - Next snapshot reports
   * - 2 ring cycles before
     - never takes the snapshot
     - 1, the whole interval
   * - 1 before to 1 after
     - copies and clears, the ring never sees the acknowledge
     - 0: the hit is lost, as the interface specification states
   * - 2 after
     - snapshot completes, a read returns 1
     - 0

The reference accepts two outcomes only where the specification allows them: a snapshot racing an
update or action that reaches a limit (this snapshot or the next), a ring reset that takes effect at the
edge that raises the request, a core reset meeting a snapshot (R38, the old copy or not-ready for up to
4 ring cycles), and a ring reset with an action outstanding.

Planted faults
--------------

Each fault went into a scratch copy of ``rtl/`` and the bench ran against it. Nothing of the copies is
committed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Release 1.4's bench
     - Release 1.5's bench
   * - flag not cleared by a snapshot
     - 4 flag runs
     - the same, and ``cases``, ``sweep_snapshot``
   * - set wins over clear in the copy's cycle
     - ``datapath_flags``
     - ``datapath_flags``
   * - ring reset clears the core's flag
     - none
     - ``ring_reset_flags``
   * - copy merged back after a ring reset
     - none
     - ``ring_reset_flags``, ``sweep_snapshot``
   * - copy without its own cycle's hit (R34)
     - ``datapath_flags``
     - ``datapath_flags``
   * - every held limit counted each cycle (R40)
     - 4 flag runs
     - the same, and ``cases``, ``sweep_snapshot``
   * - ``SNAPSHOT_READY`` survives a ring reset
     - 5 runs
     - the same 5 runs

``make bench`` passes all 24 runs, 12 in each simulator, and the model's 44 tests pass. The 24 runs took
10.1 s before and 10.6 to 13.5 s after, within the noise of the shared machine.

Weaknesses
----------

- The window 2 ring cycles before the ``SNAPSHOT`` relies on the request and the reset crossing to the
  core through synchronizers of equal depth. On silicon it is a race; only its outcome is visible at the
  ports.
- Only the ``saturation`` case has hits. The other 12 cases, the workload and ``sweep_config`` can only
  read 0.
- With one cycle allowed either side, the long runs can't see a copy shifted by one cycle;
  ``datapath_flags`` still catches both faults of that kind.
- Outside the cases the reference tracks the flag and the copy apart, so in an action against a
  snapshot it would accept a double or a missing report. Only the directed tests and the cases enforce
  exactly one.
- With the penalty on outside the cases (the scrambled traffic of ``reset_min``) the step has no bound,
  and any value is accepted there.
- The workload's 16 snapshots and their ring words change the port dump that placement prices, and the
  sign-off's power workload.
