diff -ruN a/model/satinwood_model.py b/model/satinwood_model.py
--- a/model/satinwood_model.py
+++ b/model/satinwood_model.py
@@ -80,11 +80,17 @@
 STEP = 0x003
 RESTART = 0x010
 SNAPSHOT = 0x011
+SNAPSHOT_FLAGS = 0x012
 TAP_WRITE = 0x100
 TAP_READ = 0x200
 
 RESET_REGISTERS = {CTRL: 0x0, MODULUS: 0x0200, ERROR_SHIFT: 6, STEP: 0x4866}
 
+WRITE = 0
+READ = 1
+ANSWERED = 2
+NOT_READY = 3
+
 
 def store_register(registers, offset, data):
     """Ring register write as stored, with the fields' clamps."""
@@ -132,6 +138,13 @@
     return accumulators
 
 
+ACCUMULATOR_LIMIT = 32767
+
+
+def holds_limit(accumulators):
+    return any(abs(part) == ACCUMULATOR_LIMIT for value in accumulators for part in value)
+
+
 def tap_in_use(accumulator):
     return (max(accumulator[0] >> 8, -127), max(accumulator[1] >> 8, -127))
 
@@ -183,6 +196,17 @@
     return csat(crnd((8 * penalty_sum[0], 8 * penalty_sum[1]), shift), 16)
 
 
+# SATURATION FLAG READ
+
+def snapshot_flags_answer(command, data, copy, snapshot_ready, core_reset):
+    """Command and data with which a request to SNAPSHOT_FLAGS leaves the block."""
+    if command == WRITE:
+        return ANSWERED, data
+    if snapshot_ready and not core_reset:
+        return ANSWERED, copy & 1
+    return NOT_READY, 0
+
+
 # CORE
 
 class Core:
@@ -195,6 +219,9 @@
     The tiles register their configuration inputs, so their fields are looked up one cycle after the
     cycle of the stage that uses them. MU, BETA and PENALTY, and ERROR_SHIFT for the penalty's shift, are
     looked up two cycles before the update. The CMA error takes ERROR_SHIFT at its own stage.
+
+    A snapshot of cycle s copies the accumulators of cycle s and the saturation flag with the hit of cycle s.
+    Cycles in core reset process nothing and leave the core in its reset state.
     """
 
     def __init__(self, n_taps, config, accumulators=None):
@@ -211,6 +238,15 @@
         self.outputs = []
         self.trace = []
 
+        # Saturation flag
+        self.saturated = 0
+        self.written = False                    # accumulators written at the end of the cycle before
+        self.snapshot_cycles = set()
+        self.reset_cycles = set()
+        self.snapshot_words = None
+        self.snapshot_flags = None
+        self.snapshots = []
+
     # Configuration and actions
 
     def change_config(self, cycle, config):
@@ -229,6 +265,14 @@
         """The accumulators show the action from core cycle `cycle` on."""
         self.actions[cycle] = action
 
+    def schedule_snapshot(self, cycle):
+        """The core takes a snapshot in core cycle `cycle`."""
+        self.snapshot_cycles.add(cycle)
+
+    def schedule_core_reset(self, first, last):
+        """The core is in reset from core cycle `first` to `last`."""
+        self.reset_cycles.update(range(first, last + 1))
+
     def apply_action(self, action):
         kind, tap, value = action
         if kind == RESTART:
@@ -324,12 +368,15 @@
     def update_accumulators(self):
         c = self.cycle
         pending = self.pending.pop(c, None)
+        self.written = False
         if c + 1 in self.actions:
             self.apply_action(self.actions.pop(c + 1))
+            self.written = True
             return
         config = self.config_at(c)
         if pending is None or not pending[0] or not config.adapt:
             return
+        self.written = True
         _, totals, tap, penalty = pending
         mu_config = self.config_at(c - 2)
         for index in range(2 * self.n_taps):
@@ -339,15 +386,46 @@
                 step = csub(step, penalty)
             self.accumulators[index] = csat(cadd(self.accumulators[index], step), 16)
 
+    # Saturation flag and reset
+
+    def count_saturation(self):
+        hit = self.written and holds_limit(self.accumulators)
+        if self.cycle in self.snapshot_cycles:
+            self.snapshot_words = list(self.accumulators)
+            self.snapshot_flags = self.saturated | hit
+            self.snapshots.append((self.cycle, self.snapshot_words, self.snapshot_flags))
+            self.saturated = 0
+        elif hit:
+            self.saturated = 1
+
+    def hold_reset(self):
+        c = self.cycle
+        if c - 1 not in self.reset_cycles:
+            self.change_config(c, CoreConfig())
+        self.saturated = 0
+        self.written = False
+        self.accumulators = spike(self.n_taps)
+        self.history_x = [(0, 0)] * len(self.history_x)
+        self.history_y = [(0, 0)] * len(self.history_y)
+        self.rho = [(0, 0)] * 3
+        self.penalty_tap = 0
+        self.pending.clear()
+        self.actions.pop(c + 1, None)
+
     def step(self, valid, samples_x=None, samples_y=None):
-        if valid:
-            self.process_vector(samples_x, samples_y)
-        self.update_accumulators()
+        if self.cycle in self.reset_cycles:
+            self.hold_reset()
+        else:
+            self.count_saturation()
+            if valid:
+                self.process_vector(samples_x, samples_y)
+            self.update_accumulators()
         self.cycle += 1
 
     def run(self, stimulus):
         for valid, samples_x, samples_y in stimulus:
             self.step(valid, samples_x, samples_y)
-        while self.pending or any(cycle > self.cycle for cycle in self.actions):
+        while (self.pending or any(cycle > self.cycle for cycle in self.actions)
+               or any(cycle >= self.cycle for cycle in self.snapshot_cycles | self.reset_cycles)):
             self.step(0)
         return self
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -7,8 +7,9 @@
 import gen_cases
 import satinwood_model
 from satinwood_model import (Core, CoreConfig, CTRL, MODULUS, ERROR_SHIFT, STEP, RESTART, TAP_WRITE,
-                             average_step, cadd, cmul, cma_error, conj, cneg, crnd, csat, csub, fir,
-                             partial_gradients, penalty_step, rnd, row_taps, sat, spike, tap_in_use)
+                             ANSWERED, NOT_READY, READ, WRITE, average_step, cadd, cmul, cma_error, conj, cneg,
+                             crnd, csat, csub, fir, holds_limit, partial_gradients, penalty_step, rnd, row_taps,
+                             sat, snapshot_flags_answer, spike, tap_in_use)
 
 ADAPT = gen_cases.ADAPT
 PENALTY = gen_cases.PENALTY
@@ -436,6 +437,157 @@
     assert all(value == accumulators[30] for value in accumulators[30:])
 
 
+# SATURATION FLAG
+
+IDLE = (0, None, None)
+
+
+def part_value(part, value, other=0):
+    return (value, other) if part == 0 else (other, value)
+
+
+def snapshot_flags(core):
+    return [flags for _, _, flags in core.snapshots]
+
+
+def idle_core(actions, snapshots, accumulators=None, cycles=60):
+    core = Core(4, CoreConfig(), accumulators)
+    for cycle, action in actions:
+        core.schedule_action(cycle, action)
+    for cycle in snapshots:
+        core.schedule_snapshot(cycle)
+    return core.run([IDLE] * cycles)
+
+
+def saturating_core(part, snapshots, valid_cycles, cycles=60, value=-32768):
+    # X is 16 + j16 in every sample and Y is 0, so under the spike and h_xy[0] = -127 or -j127 every symbol has
+    # modulus 512 and the gradient is 0. The one vector with ADAPT clear fills the window history.
+    accumulators = spike(4)
+    accumulators[4] = part_value(part, value)
+    core = Core(4, CoreConfig(), accumulators)
+    core.change_config(20, CoreConfig({CTRL: 1}))
+    for cycle in snapshots:
+        core.schedule_snapshot(cycle)
+    vector = (1, [(16, 16)] * 16, [(0, 0)] * 16)
+    return core.run([vector if c == 0 or c in valid_cycles else IDLE for c in range(cycles)])
+
+
+def test_tap_write_of_a_limit_sets_the_flag():
+    for tap in range(8):
+        for part in (0, 1):
+            for limit in (32767, -32767):
+                core = idle_core([(10, (TAP_WRITE, tap, part_value(part, limit, 1234)))], [20, 30])
+                assert snapshot_flags(core) == [1, 0], (tap, part, limit)
+
+
+def test_tap_write_next_to_a_limit_sets_the_flag_only_beside_another_limit():
+    for tap in range(1, 8):
+        for part in (0, 1):
+            for value in (32766, -32766, -32768):
+                write = (TAP_WRITE, tap, part_value(part, value))
+                assert snapshot_flags(idle_core([(10, write)], [20])) == [0], (tap, part, value)
+                limit = (TAP_WRITE, 0, (0, -32767))
+                core = idle_core([(5, limit), (15, write), (25, (TAP_WRITE, 0, (0, 0))), (35, write)], [10, 20, 30, 40])
+                assert snapshot_flags(core) == [1, 1, 0, 0], (tap, part, value)
+
+
+def test_limit_written_in_the_snapshot_cycle_counts_for_the_next_snapshot():
+    # The action seen from cycle 20 is applied in cycle 19, beside a snapshot of cycle 19
+    write = (TAP_WRITE, 5, (0, 32767))
+    for snapshot in range(16, 24):
+        core = idle_core([(20, write)], [snapshot, 40])
+        assert snapshot_flags(core) == ([0, 1] if snapshot < 20 else [1, 0]), snapshot
+        assert holds_limit(core.snapshots[0][1]) == (snapshot >= 20)
+
+
+def test_update_to_minus_32767_counts_once_around_a_snapshot():
+    # The update of the vector of cycle 30 is written at the end of cycle 43 and seen from cycle 44
+    for part in (0, 1):
+        for snapshot in range(40, 48):
+            core = saturating_core(part, [snapshot, 55], {30})
+            expected = [1, 0] if snapshot >= 44 else [0, 1]
+            assert snapshot_flags(core) == expected, (part, snapshot)
+            assert core.snapshots[0][1][4] == part_value(part, -32767 if snapshot >= 44 else -32768)
+            assert core.snapshots[1][1][4] == part_value(part, -32767)
+
+
+def test_limit_held_is_reported_after_every_update_only():
+    # An accumulator that starts at -32767 is no hit until an update writes it
+    for part in (0, 1):
+        core = saturating_core(part, [25, 50, 60, 90, 100], {30, 65}, cycles=110, value=-32767)
+        assert snapshot_flags(core) == [0, 1, 0, 1, 0], part
+
+
+def test_restart_neither_sets_nor_clears_the_flag():
+    limit = (TAP_WRITE, 3, (-32767, 0))
+    core = idle_core([(10, limit), (15, (RESTART, None, None)), (30, (RESTART, None, None))], [20, 40])
+    assert snapshot_flags(core) == [1, 0]
+    assert core.snapshots[0][1] == spike(4)
+
+
+def test_core_reset_clears_the_flag_and_keeps_the_copy():
+    limit = (TAP_WRITE, 2, (32767, 0))
+    core = Core(4, CoreConfig())
+    core.schedule_action(5, limit)
+    core.schedule_snapshot(8)
+    core.schedule_action(12, limit)
+    core.schedule_core_reset(15, 25)
+    core.schedule_snapshot(20)
+    core.run([IDLE] * 30)
+    assert snapshot_flags(core) == [1]
+    assert core.snapshot_flags == 1 and core.accumulators == spike(4)
+
+    # The first snapshot after the reset covers the cycles from its end on
+    core.schedule_snapshot(32)
+    core.schedule_action(36, limit)
+    core.schedule_snapshot(40)
+    core.run([IDLE] * 15)
+    assert snapshot_flags(core) == [1, 0, 1]
+
+
+def test_every_hit_belongs_to_one_snapshot():
+    rng = gen_cases.random.Random(17)
+    values = [32767, -32767, 32766, -32766, -32768, 0, 1000]
+    for trial in range(40):
+        actions = {}
+        for cycle in rng.sample(range(2, 200), 30):
+            if rng.random() < 0.1:
+                actions[cycle] = (RESTART, None, None)
+            else:
+                actions[cycle] = (TAP_WRITE, rng.randrange(8), (rng.choice(values), rng.choice(values)))
+        snapshots = sorted(rng.sample(range(1, 210), 12))
+        core = idle_core(sorted(actions.items()), snapshots, cycles=220)
+
+        # Replayed alone, the actions give the cycles of the hits. Snapshot s reports those after the snapshot
+        # before it, up to s itself.
+        accumulators = spike(4)
+        hits = set()
+        for cycle in sorted(actions):
+            kind, tap, value = actions[cycle]
+            if kind == RESTART:
+                accumulators = spike(4)
+            else:
+                accumulators[tap] = value
+            if holds_limit(accumulators):
+                hits.add(cycle)
+        expected = []
+        before = -1
+        for snapshot in snapshots:
+            expected.append(int(any(before < cycle <= snapshot for cycle in hits)))
+            before = snapshot
+        assert snapshot_flags(core) == expected, trial
+
+
+def test_snapshot_flags_answer():
+    assert snapshot_flags_answer(READ, 0xFFFFFFFF, None, False, False) == (NOT_READY, 0)
+    assert snapshot_flags_answer(READ, 0, 1, True, False) == (ANSWERED, 1)
+    assert snapshot_flags_answer(READ, 0, 0, True, False) == (ANSWERED, 0)
+    assert snapshot_flags_answer(READ, 0, 1, True, True) == (NOT_READY, 0)
+    assert snapshot_flags_answer(READ, 0, 1, False, False) == (NOT_READY, 0)
+    assert snapshot_flags_answer(WRITE, 0xFFFFFFFF, 1, True, False) == (ANSWERED, 0xFFFFFFFF)
+    assert snapshot_flags_answer(WRITE, 0x5A, None, False, True) == (ANSWERED, 0x5A)
+
+
 # CASE CHECKS
 
 def fails(check, case):
