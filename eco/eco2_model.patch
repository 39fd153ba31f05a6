diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -24,6 +24,7 @@
 
 ADAPT = 1
 PENALTY = 2
+HOLD = 4
 
 
 def step_register(mu_co, mu_cr, beta, leak):
@@ -116,6 +117,7 @@
         self.results = []
         self.check = None
         self.tile_ports = False
+        self.hold = False                       # HOLD_ON_SATURATION written after the writes, kept by the event
 
     def initial_state(self, n_taps):
         registers = dict(RESET_REGISTERS)
@@ -127,6 +129,8 @@
                 accumulators[offset - TAP_WRITE] = (to_signed16(data), to_signed16(data >> 16))
             else:
                 store_register(registers, offset, data)
+        if self.hold:
+            registers[CTRL] |= HOLD
         return registers, accumulators
 
     def candidate_cycles(self):
@@ -156,7 +160,7 @@
                     core.schedule_action(effective, (TAP_WRITE, offset - TAP_WRITE, value))
                 else:
                     changed = dict(registers)
-                    store_register(changed, offset, data)
+                    store_register(changed, offset, data | HOLD if self.hold and offset == CTRL else data)
                     core.change_config(effective, CoreConfig(changed))
             self.results.append(core.run(self.stimulus[core.cycle:]))
         return self.results
@@ -236,7 +240,7 @@
     if cycle + 1 in core.actions:
         return True
     pending = core.pending.get(cycle)
-    return pending is not None and bool(pending[0]) and bool(core.config_at(cycle).adapt)
+    return pending is not None and bool(pending[0]) and bool(core.config_at(cycle).adapt) and not core.held
 
 
 def tile_port_words(case, n_taps):
diff -ruN a/model/satinwood_model.py b/model/satinwood_model.py
--- a/model/satinwood_model.py
+++ b/model/satinwood_model.py
@@ -95,7 +95,7 @@
 def store_register(registers, offset, data):
     """Ring register write as stored, with the fields' clamps."""
     if offset == CTRL:
-        registers[CTRL] = data & 0x3
+        registers[CTRL] = data & 0x7
     elif offset == MODULUS:
         registers[MODULUS] = data & 0xFFFF
     elif offset == ERROR_SHIFT:
@@ -113,6 +113,7 @@
         registers = {**RESET_REGISTERS, **(registers or {})}
         self.adapt = registers[CTRL] & 1
         self.penalty = (registers[CTRL] >> 1) & 1
+        self.hold = (registers[CTRL] >> 2) & 1
         self.modulus = registers[MODULUS]
         self.error_shift = registers[ERROR_SHIFT]
         self.mu_co = registers[STEP] & 0xF
@@ -203,7 +204,7 @@
     if command == WRITE:
         return ANSWERED, data
     if snapshot_ready and not core_reset:
-        return ANSWERED, copy & 1
+        return ANSWERED, copy & 3
     return NOT_READY, 0
 
 
@@ -222,6 +223,10 @@
 
     A snapshot of cycle s copies the accumulators of cycle s and the saturation flag with the hit of cycle s.
     Cycles in core reset process nothing and leave the core in its reset state.
+
+    HELD of cycle c + 1 is set when the set in force has HOLD_ON_SATURATION in cycles c and c + 1 and cycle c
+    had HELD or a hit, without a core reset or an applied RESTART. The update of a held cycle is dropped, and
+    a snapshot copies HELD of its own cycle into bit 1 of its flags.
     """
 
     def __init__(self, n_taps, config, accumulators=None):
@@ -248,6 +253,10 @@
         self.snapshots = []
         self.hit_cycles = []
 
+        # Hold on saturation
+        self.held = False
+        self.held_cycles = []
+
     # Configuration and actions
 
     def change_config(self, cycle, config):
@@ -367,16 +376,18 @@
                            "penalty_sum": penalty_sum, "penalty": penalty})
 
     def update_accumulators(self):
+        """Writes the action or the update of the cycle, and tells whether a RESTART was applied."""
         c = self.cycle
         pending = self.pending.pop(c, None)
         self.written = False
         if c + 1 in self.actions:
-            self.apply_action(self.actions.pop(c + 1))
+            action = self.actions.pop(c + 1)
+            self.apply_action(action)
             self.written = True
-            return
+            return action[0] == RESTART
         config = self.config_at(c)
-        if pending is None or not pending[0] or not config.adapt:
-            return
+        if pending is None or not pending[0] or not config.adapt or self.held:
+            return False
         self.written = True
         _, totals, tap, penalty = pending
         mu_config = self.config_at(c - 2)
@@ -386,6 +397,7 @@
             if index == tap:
                 step = csub(step, penalty)
             self.accumulators[index] = csat(cadd(self.accumulators[index], step), 16)
+        return False
 
     # Saturation flag and reset
 
@@ -393,13 +405,21 @@
         hit = self.written and holds_limit(self.accumulators)
         if hit:
             self.hit_cycles.append(self.cycle)
+        if self.held:
+            self.held_cycles.append(self.cycle)
         if self.cycle in self.snapshot_cycles:
             self.snapshot_words = list(self.accumulators)
-            self.snapshot_flags = self.saturated | hit
+            self.snapshot_flags = self.saturated | hit | self.held << 1
             self.snapshots.append((self.cycle, self.snapshot_words, self.snapshot_flags))
             self.saturated = 0
         elif hit:
             self.saturated = 1
+        return hit
+
+    def hold_next(self, hit, restarted):
+        c = self.cycle
+        armed = self.config_at(c).hold and self.config_at(c + 1).hold
+        self.held = bool(armed and (self.held or hit) and not restarted)
 
     def hold_reset(self):
         c = self.cycle
@@ -407,6 +427,7 @@
             self.change_config(c, CoreConfig())
         self.saturated = 0
         self.written = False
+        self.held = False
         self.accumulators = spike(self.n_taps)
         self.history_x = [(0, 0)] * len(self.history_x)
         self.history_y = [(0, 0)] * len(self.history_y)
@@ -419,10 +440,11 @@
         if self.cycle in self.reset_cycles:
             self.hold_reset()
         else:
-            self.count_saturation()
+            hit = self.count_saturation()
             if valid:
                 self.process_vector(samples_x, samples_y)
-            self.update_accumulators()
+            restarted = self.update_accumulators()
+            self.hold_next(hit, restarted)
         self.cycle += 1
 
     def run(self, stimulus):
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -6,13 +6,14 @@
 
 import gen_cases
 import satinwood_model
-from satinwood_model import (Core, CoreConfig, CTRL, MODULUS, ERROR_SHIFT, STEP, RESTART, TAP_WRITE,
-                             ANSWERED, NOT_READY, READ, WRITE, average_step, cadd, cmul, cma_error, conj, cneg,
-                             crnd, csat, csub, fir, holds_limit, partial_gradients, penalty_step, rnd, row_taps,
-                             sat, snapshot_flags_answer, spike, tap_in_use)
+from satinwood_model import (Core, CoreConfig, CTRL, MODULUS, ERROR_SHIFT, STEP, RESTART, TAP_WRITE, OUTPUT_CYCLE,
+                             RESET_REGISTERS, ANSWERED, NOT_READY, READ, WRITE, average_step, cadd, cmul, cma_error,
+                             conj, cneg, crnd, csat, csub, fir, holds_limit, partial_gradients, penalty_step, rnd,
+                             row_taps, sat, snapshot_flags_answer, spike, store_register, symbol_windows, tap_in_use)
 
 ADAPT = gen_cases.ADAPT
 PENALTY = gen_cases.PENALTY
+HOLD = gen_cases.HOLD
 
 
 # ROUNDING AND SATURATION
@@ -607,6 +608,266 @@
     assert snapshot_flags_answer(READ, 0, 1, False, False) == (NOT_READY, 0)
     assert snapshot_flags_answer(WRITE, 0xFFFFFFFF, 1, True, False) == (ANSWERED, 0xFFFFFFFF)
     assert snapshot_flags_answer(WRITE, 0x5A, None, False, True) == (ANSWERED, 0x5A)
+    assert snapshot_flags_answer(READ, 0, 3, True, False) == (ANSWERED, 3)
+    assert snapshot_flags_answer(READ, 0, 2, True, False) == (ANSWERED, 2)
+    assert snapshot_flags_answer(READ, 0, 3, True, True) == (NOT_READY, 0)
+
+
+# HOLD ON SATURATION
+
+def held_flags(core):
+    return [(flags >> 1, flags & 1) for _, _, flags in core.snapshots]
+
+
+def test_ctrl_keeps_the_hold_bit():
+    registers = dict(RESET_REGISTERS)
+    for data, stored in ((0x4, 0x4), (0x7, 0x7), (0xFFFFFFF8, 0x0), (0xFFFFFFFB, 0x3), (0xC, 0x4)):
+        store_register(registers, CTRL, data)
+        assert registers[CTRL] == stored, data
+        assert CoreConfig(registers).hold == stored >> 2
+    assert CoreConfig().hold == 0
+
+
+def hold_core(actions, snapshots, accumulators=None, cycles=60, config_changes=(), registers=None):
+    core = Core(4, CoreConfig(registers if registers is not None else {CTRL: HOLD}), accumulators)
+    for cycle, action in actions:
+        core.schedule_action(cycle, action)
+    for cycle in snapshots:
+        core.schedule_snapshot(cycle)
+    for cycle, config in config_changes:
+        core.change_config(cycle, CoreConfig(config))
+    return core.run([IDLE] * cycles)
+
+
+def test_tap_write_of_a_limit_sets_held_the_cycle_after_its_hit():
+    # The write applied in cycle 9 is seen in cycle 10, its hit's cycle, and HELD is set from cycle 11
+    for tap in range(8):
+        for value in ((32767, 5), (-32767, 5), (5, 32767), (5, -32767)):
+            core = hold_core([(10, (TAP_WRITE, tap, value))], [10, 11, 20])
+            assert held_flags(core) == [(0, 1), (1, 0), (1, 0)], (tap, value)
+            assert core.held_cycles[0] == 11
+    for value in ((32766, 0), (-32766, 0), (-32768, 0)):
+        core = hold_core([(10, (TAP_WRITE, 3, value))], [20])
+        assert held_flags(core) == [(0, 0)], value
+
+
+def test_only_restart_core_reset_or_a_clear_set_release_held():
+    limit = (TAP_WRITE, 0, (32767, 0))
+    core = hold_core([(10, limit), (20, (TAP_WRITE, 0, (0, 0))), (30, (TAP_WRITE, 5, (-32766, 0)))], [25, 35])
+    assert held_flags(core) == [(1, 1), (1, 0)]
+    core = hold_core([(10, limit), (20, (RESTART, None, None))], [19, 20, 21])
+    assert held_flags(core) == [(1, 1), (0, 0), (0, 0)]
+
+    core = Core(4, CoreConfig({CTRL: HOLD}))
+    core.schedule_action(10, limit)
+    core.schedule_core_reset(20, 30)
+    core.change_config(35, CoreConfig({CTRL: HOLD}))
+    for cycle in (15, 31, 40):
+        core.schedule_snapshot(cycle)
+    core.run([IDLE] * 45)
+    assert held_flags(core) == [(1, 1), (0, 0), (0, 0)]
+    assert core.held_cycles == list(range(11, 20))
+
+    # A set with the bit clear clears HELD in its first cycle in force, and a set with it again does not
+    # bring HELD back without a hit
+    core = hold_core([(10, limit)], [24, 25, 40], config_changes=[(25, {CTRL: 0}), (30, {CTRL: HOLD})])
+    assert held_flags(core) == [(1, 1), (0, 0), (0, 0)]
+    assert core.held_cycles == list(range(11, 25))
+
+
+def test_snapshot_flags_bit_1_is_the_hold_state_of_the_snapshot_cycle():
+    limit = (TAP_WRITE, 2, (0, -32767))
+    for snapshot in range(8, 14):
+        core = hold_core([(10, limit)], [snapshot, 30])
+        expected = {9: [(0, 0), (1, 1)], 10: [(0, 1), (1, 0)]}.get(snapshot, [(0, 0), (1, 1)] if snapshot < 10
+                                                                    else [(1, 1), (1, 0)])
+        assert held_flags(core) == expected, snapshot
+
+
+# Full-scale vectors of 31 + j31 on X and Y under h_xx taps whose sum points away from the limit move every h_xx
+# part of the limit's kind by rnd(2032, MU_CO) towards it, 32 at the reset STEP. The bench relies on this.
+FULL_SCALE = (1, [(31, 31)] * 16, [(31, 31)] * 16)
+FAST_STEP = gen_cases.step_register(4, 6, 8, 4)
+CROSSING_BURST = 40                       # the burst's first vector, its first update at 53
+
+
+def crossing_accumulators(limit_case, near):
+    sign = 1 if limit_case % 2 == 0 else -1
+    accumulators = [(0, 0)] * 8
+    for t in range(4):
+        accumulators[t] = part_value(limit_case // 2, sign * near if t == 1 else -sign * 32000)
+    return accumulators
+
+
+def crossing_core(limit_case, near, ctrl, bursts, gap=40):
+    # The vector of cycle 0 fills the window history with ADAPT clear
+    core = Core(4, CoreConfig(), crossing_accumulators(limit_case, near))
+    core.change_config(20, CoreConfig({CTRL: ctrl}))
+    core.schedule_snapshot(30)
+    stimulus = [FULL_SCALE] + [IDLE] * (CROSSING_BURST - 1)
+    for count in bursts:
+        stimulus += [FULL_SCALE] * count + [IDLE] * gap
+        core.schedule_snapshot(len(stimulus) - 5)
+    return core, stimulus
+
+
+def test_one_update_lands_after_the_one_that_reached_the_limit():
+    for limit_case in range(4):
+        sign = 1 if limit_case % 2 == 0 else -1
+        for hold, landed in ((1, (4, 4)), (0, (8, 16))):
+            core, stimulus = crossing_core(limit_case, 32697, ADAPT | HOLD * hold, [8, 8])
+            core.run(stimulus)
+            for (_, words, flags), count in zip(core.snapshots[1:], landed):
+                assert words[1] == part_value(limit_case // 2, sign * 32767), (limit_case, hold)
+                assert words[0] == part_value(limit_case // 2, -sign * (32000 - 32 * count)), (limit_case, hold)
+                assert words[4:] == [(0, 0)] * 4
+            assert held_flags(core)[1:] == ([(1, 1), (1, 0)] if hold else [(0, 1), (0, 1)]), (limit_case, hold)
+
+
+def bench_replay(start, updates, hold_first, kind, at, data=None, step=32, fast_step=127):
+    """The bench's replay of one alignment: cycle 0 is the burst's first update."""
+    accumulators = list(start)
+    held = written = saturated = False
+    event_snapshot = None
+    for c in range(-24, updates + 24):
+        hold_now = data & HOLD if kind == "set" and c >= at else HOLD * hold_first
+        hold_next = data & HOLD if kind == "set" and c + 1 >= at else HOLD * hold_first
+        hit = written and holds_limit(accumulators)
+        if kind == "snapshot" and c == at:
+            event_snapshot = (list(accumulators), int(held) << 1 | int(saturated or hit))
+            saturated = False
+        elif hit:
+            saturated = True
+        written = restarted = False
+        if kind in ("restart", "tap_write") and c == at:
+            if kind == "restart":
+                accumulators = spike(4)
+                restarted = True
+            else:
+                accumulators[6] = data
+            written = True
+        elif 0 <= c < updates and not held:
+            size = fast_step if kind == "set" and c >= at + 2 else step
+            accumulators = [(sat(a[0] + size, 16), a[1]) if t < 4 else a for t, a in enumerate(accumulators)]
+            written = True
+        held = bool(hold_now and hold_next and (held or hit) and not restarted)
+    return accumulators, int(held) << 1 | int(saturated), event_snapshot
+
+
+def test_bench_replay_of_each_alignment():
+    start = crossing_accumulators(0, 32761)
+    for kind, updates, hold_first, data in (("restart", 4, 1, None), ("tap_write", 4, 1, (0x0456, 0x0123)),
+                                            ("snapshot", 3, 1, None), ("set", 6, 1, ADAPT), ("set", 6, 0, ADAPT | HOLD)):
+        outcomes = set()
+        for at in range(-6, 10):
+            core, stimulus = crossing_core(0, 32761, ADAPT | HOLD * hold_first, [updates], gap=60)
+            update = CROSSING_BURST + 13
+            if kind == "restart":
+                core.schedule_action(update + at + 1, (RESTART, None, None))
+            elif kind == "tap_write":
+                core.schedule_action(update + at + 1, (TAP_WRITE, 6, data))
+            elif kind == "snapshot":
+                core.schedule_snapshot(update + at)
+            else:
+                core.change_config(update + at, CoreConfig({CTRL: data, STEP: FAST_STEP}))
+            core.run(stimulus)
+            accumulators, flags, event_snapshot = bench_replay(start, updates, hold_first, kind, at, data)
+            assert (core.snapshots[-1][1], core.snapshots[-1][2]) == (accumulators, flags), (kind, hold_first, at)
+            if kind == "snapshot":
+                assert (core.snapshots[1][1], core.snapshots[1][2]) == event_snapshot, at
+            outcomes.add((tuple(accumulators), flags, None if event_snapshot is None else tuple(event_snapshot[0])))
+        assert len(outcomes) > 1, kind
+
+
+def test_hit_in_the_last_cycle_before_a_clear_set_drops_nothing():
+    # The burst's update 0 reaches the limit and cycle 1 is the hit. With the clear set in force from cycle 2
+    # the hit finds the copy clear in the next cycle, so all six updates land.
+    start = crossing_accumulators(0, 32761)
+    landed = {}
+    for at in range(-2, 8):
+        accumulators, flags, _ = bench_replay(start, 6, 1, "set", at, ADAPT)
+        landed[at] = accumulators[0][0] + 32000
+        assert flags == 1, at
+    assert landed[2] == 4 * 32 + 2 * 127 and landed[3] == 4 * 32 + 127 and landed[8 - 1] == 2 * 32
+    assert len(set(landed.values())) == len(landed) - 1
+
+    # With the copy clear in the hit's cycle and set from the next, the next hit holds
+    accumulators, flags, _ = bench_replay(start, 6, 0, "set", 2, ADAPT | HOLD)
+    assert accumulators[0][0] + 32000 == 3 * 32 and flags == 3
+
+
+def test_restart_in_the_hit_cycle_wins():
+    start = crossing_accumulators(0, 32761)
+    accumulators, flags, _ = bench_replay(start, 4, 1, "restart", 1)
+    assert flags == 1 and accumulators[1][0] == 0x4000 + 2 * 32
+    accumulators, flags, _ = bench_replay(start, 4, 1, "tap_write", 1, (0x0456, 0x0123))
+    assert flags == 3 and accumulators[0][0] + 32000 == 32 and accumulators[6] == (0x0456, 0x0123)
+
+
+FLAT = (1, [(16, 16)] * 16, [(0, 0)] * 16)
+
+
+def flat_held_core(release_cycle, by_restart, cycles=120):
+    accumulators = [(-32000, 0)] * 4 + [(0, 0)] * 4
+    core = Core(4, CoreConfig({CTRL: ADAPT | HOLD}), accumulators)
+    core.schedule_action(10, (TAP_WRITE, 1, (32767, 0)))
+    if by_restart:
+        core.schedule_action(release_cycle + 1, (RESTART, None, None))
+    else:
+        core.change_config(release_cycle, CoreConfig({CTRL: ADAPT}))
+    core.run([FLAT] * cycles)
+    return core
+
+
+def test_first_update_after_a_release_lands_in_the_first_cycle_with_held_clear():
+    # The tiles keep computing a gradient of 16 under the held taps. After a RESTART in cycle r the vectors
+    # of cycles r - 12 to r land, and those under the spike have a gradient of 0.
+    for release in range(40, 70, 3):
+        core = flat_held_core(release, True)
+        assert core.held_cycles == list(range(11, release + 1)), release
+        assert core.accumulators[:4] == [(13 * 16 + a[0], a[1]) for a in spike(4)[:4]], release
+        outputs = {cycle - OUTPUT_CYCLE: (y_x, y_y) for cycle, y_x, y_y in core.outputs}
+        changed = [c for c in range(2, 120) if outputs[c] != outputs[c - 1]]
+        assert changed == [10, release + 1], release
+
+        # released by a set with the bit clear, the vectors from 13 cycles before it land
+        core = flat_held_core(release, False)
+        assert core.held_cycles == list(range(11, release)), release
+        assert core.accumulators[0] == (-32000 + 16 * (119 - release + 14), 0), release
+
+
+def test_held_cycles_do_not_count_for_the_flag():
+    core, stimulus = crossing_core(0, 32767, ADAPT | HOLD, [8, 8, 8])
+    core.run(stimulus)
+    assert held_flags(core)[1:] == [(1, 1), (1, 0), (1, 0)]
+    assert core.snapshots[1][1] == core.snapshots[3][1]
+
+
+def test_case_under_the_hold_follows_its_hit_file_to_the_first_hit():
+    # The bench runs cases under the hold from their files: up to the first hit h the path is the same, HELD
+    # sets in cycle h + 1 and only the hits of h and h + 1 remain.
+    for generator in (gen_cases.saturation, gen_cases.gaps):
+        free = generator(4)
+        held = generator(4)
+        held.hold = True
+        free.simulate(4)
+        held.simulate(4)
+        for free_core, held_core in zip(free.results, held.results):
+            hits = free_core.hit_cycles
+            if not hits:
+                assert held_core.outputs == free_core.outputs and held_core.accumulators == free_core.accumulators
+                assert not held_core.held_cycles
+                continue
+            first = hits[0]
+            assert held_core.hit_cycles == [c for c in hits if c <= first + 1]
+            assert held_core.held_cycles == list(range(first + 1, held_core.cycle))
+            lines = [c for c, line in enumerate(held.stimulus) if line[0]]
+            for index, line in enumerate(lines):
+                if line <= first + 1:
+                    assert held_core.outputs[index][1:] == free_core.outputs[index][1:], line
+                if line >= first + 1:
+                    assert held_core.trace[index]["accumulators"] == held_core.accumulators, line
+            assert generator is gen_cases.saturation
 
 
 # CASE CHECKS
