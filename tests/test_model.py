import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases
import satinwood_model
from satinwood_model import (Core, CoreConfig, CTRL, MODULUS, ERROR_SHIFT, STEP, RESTART, TAP_WRITE, OUTPUT_CYCLE,
                             RESET_REGISTERS, ANSWERED, NOT_READY, READ, WRITE, average_step, cadd, cmul, cma_error,
                             conj, cneg, crnd, csat, csub, fir, holds_limit, partial_gradients, penalty_step, rnd,
                             row_taps, sat, snapshot_flags_answer, spike, store_register, symbol_windows, tap_in_use)

ADAPT = gen_cases.ADAPT
PENALTY = gen_cases.PENALTY
HOLD = gen_cases.HOLD


# ROUNDING AND SATURATION

def test_rnd_rounds_half_up():
    assert rnd(37, 0) == 37
    assert rnd(-37, 0) == -37
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == 0
    assert rnd(-3, 1) == -1
    assert rnd(15, 5) == 0
    assert rnd(16, 5) == 1
    assert rnd(-16, 5) == 0
    assert rnd(-17, 5) == -1
    assert rnd(-4096766, 23) == 0
    assert rnd(4194304, 23) == 1


def test_sat_is_symmetric():
    assert sat(127, 8) == 127
    assert sat(128, 8) == 127
    assert sat(-127, 8) == -127
    assert sat(-128, 8) == -127
    assert sat(-32768, 16) == -32767
    assert sat(40000, 16) == 32767
    assert sat(0, 8) == 0


# TAPS

def test_reset_spike():
    assert spike(3) == [(0, 0), (0x7F00, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
    assert spike(2) == [(0x4000, 0), (0x4000, 0), (0, 0), (0, 0)]
    assert spike(4) == [(0, 0), (0x4000, 0), (0x4000, 0), (0, 0)] + [(0, 0)] * 4


def test_tap_in_use_limits():
    assert tap_in_use((32767, -32768)) == (127, -127)
    assert tap_in_use((-32767, 255)) == (-127, 0)
    assert tap_in_use((-1, 256)) == (-1, 1)


def test_row_two_derivation():
    accumulators = [(a * 256, b * 256) for a, b in ((1, 2), (3, -4), (-5, 6), (7, 8), (-9, 10), (11, -12))]
    h_xx, h_xy, h_yy, h_yx = row_taps(accumulators, 3)
    assert h_xx == [(1, 2), (3, -4), (-5, 6)]
    assert h_xy == [(7, 8), (-9, 10), (11, -12)]
    assert h_yy == [(-5, -6), (3, 4), (1, -2)]
    assert h_yx == [(-11, -12), (9, 10), (-7, 8)]
    assert [conj(h) for h in reversed(h_yy)] == h_xx
    assert [cneg(conj(h)) for h in reversed(h_yx)] == h_xy


# FILTER

def test_fir_by_hand():
    # S.i = 192 + 1270 + 224 + 50 = 1736 and S.q = -128 + 508 + 160 - 50 = 490
    tap_co = [(64, 0), (127, 0), (0, -32)]
    tap_cr = [(0, 0), (10, 5), (0, 0)]
    win_co = [(3, -2), (10, 4), (-5, 7)]
    win_cr = [(0, 0), (2, -6), (0, 0)]
    assert fir(tap_co, tap_cr, win_co, win_cr) == (14, 4)


def test_output_step_equals_input_step():
    # the reset spike (127/128) on a sample of 20 gives 2540 / 128, which rounds to 20
    spike = [(0, 0), (127, 0), (0, 0)]
    zero = [(0, 0)] * 3
    assert fir(spike, zero, [(0, 0), (20, -20), (0, 0)], zero) == (20, -20)


def test_fir_saturates_symmetrically():
    full = [(127, 127)] * 3
    assert fir(full, full, [(-32, -32)] * 3, [(-32, -32)] * 3) == (0, -127)
    assert fir(full, full, [(31, -32)] * 3, [(31, -32)] * 3) == (127, -6)


def test_core_filters_symbol_window():
    # Symbol 1 of row 1 reads X samples 1 to 3 and Y sample 2 through the taps of the hand example
    accumulators = [(64 * 256, 0), (127 * 256, 0), (0, -32 * 256), (0, 0), (10 * 256, 5 * 256), (0, 0)]
    samples_x = [(0, 0)] * 16
    samples_y = [(0, 0)] * 16
    samples_x[1:4] = [(3, -2), (10, 4), (-5, 7)]
    samples_y[2] = (2, -6)
    core = Core(3, CoreConfig(), accumulators).run([(1, samples_x, samples_y)])
    cycle, y_x, _ = core.outputs[0]
    assert cycle == 8
    assert y_x[1] == (14, 4)


# ERROR AND GRADIENTS

def test_error_keeps_sign_at_full_scale():
    for shift in range(24):
        error = cma_error((-127, -127), 0, shift)
        assert error[0] == error[1] >= 0
    assert cma_error((-127, -127), 0, 0) == (127, 127)
    assert cma_error((-127, -127), 0, 15) == (125, 125)


def test_gradient_saturates_and_folds_exactly():
    gradients = partial_gradients((127, 127), [(-32, -32), (31, -32)])
    assert gradients == [(-127, 0), (-4, 127)]
    assert cneg(conj((-127, -127))) == (127, -127)


# TIMING

def test_adaptation_reaches_outputs_after_22_cycles():
    case = gen_cases.loop_latency(3)
    core = case.simulate(3)[0]
    impulse_cycle = case.spare[1]
    outputs = {cycle: (y_x, y_y) for cycle, y_x, y_y in core.outputs}
    assert outputs[impulse_cycle + 21] == outputs[impulse_cycle + 10]
    assert all(outputs[impulse_cycle + 22][row][k] != outputs[impulse_cycle + 21][row][k]
               for row in (0, 1) for k in range(8))


def test_tile_configuration_is_one_cycle_late():
    # Vector c uses MODULUS from c + 7, ERROR_SHIFT from c + 9 and LEAK from c + 7
    vectors = gen_cases.all_valid([gen_cases.constant_vector((20, 0), (0, 20))] * 80)
    registers = {CTRL: 2, MODULUS: 512, ERROR_SHIFT: 6}
    base = Core(3, CoreConfig(registers)).run(vectors)
    for change, key, delay in (({MODULUS: 100}, "errors", 7), ({ERROR_SHIFT: 4}, "errors", 9),
                               ({STEP: gen_cases.step_register(6, 6, 6, 1)}, "rho", 7)):
        core = Core(3, CoreConfig(registers))
        core.change_config(50, CoreConfig({**registers, **change}))
        core.run(vectors)
        first = next(c for c in range(80) if core.trace[c][key] != base.trace[c][key])
        assert first == 50 - delay, change

    # MU is used 2 cycles before the update, which is first seen by the vector of the next cycle
    registers = {CTRL: 1, STEP: gen_cases.step_register(4, 4, 6, 4)}
    vectors = gen_cases.all_valid(gen_cases.dual_polarization(gen_cases.random.Random(3), 80, 16, 16, 0.6, 0.3, 1.0))
    base = Core(3, CoreConfig(registers)).run(vectors)
    core = Core(3, CoreConfig(registers))
    core.change_config(50, CoreConfig({**registers, STEP: gen_cases.step_register(2, 2, 6, 4)}))
    core.run(vectors)
    first = next(c for c in range(80) if core.trace[c]["accumulators"] != base.trace[c]["accumulators"])
    assert first == 53


# CORRELATION AVERAGE

def level_six_vectors(count):
    # X is 6 + j6 and Y is 6 + j6 on three vectors of four and -6 + j6 on the fourth, so through the spike
    # c_d is 72 three times and -j72 once, a mean of 54 - j18
    return gen_cases.all_valid([gen_cases.constant_vector((6, 6), (-6, 6) if v % 4 == 3 else (6, 6))
                                for v in range(count)])


def test_average_tracks_the_mean_at_level_six():
    # |c_d| is at most 72, so an average without fraction bits never leaves 0 at LEAK 8 and more
    registers = {CTRL: PENALTY, STEP: gen_cases.step_register(6, 6, 0, 8)}
    core = Core(3, CoreConfig(registers)).run(level_six_vectors(2400))
    assert {c for t in core.trace for c in t["correlations"]} == {(72, 0), (0, -72)}
    assert all(t["r"] == [(54, -18)] * 3 for t in core.trace[-400:])

    # LEAK 9 to 15 on the average alone, over eight time constants each. The step vanishes within half an
    # LSB of the mean, and the ripple can then carry r_d one LSB further.
    for leak in range(9, 16):
        rho = (0, 0)
        settled = set()
        for v in range(8 << leak):
            rho = average_step(rho, (0, -72) if v % 4 == 3 else (72, 0), leak)
            if v >= (8 << leak) - 64:
                settled.add(crnd(rho, 15))
        assert all(abs(r[0] - 54) <= 1 and abs(r[1] + 18) <= 1 for r in settled), leak


def test_average_stays_within_the_range_of_c():
    # Taps of 127 + j127 on full-scale samples, constant on every other vector, saturate the symbols, so
    # c_d reaches its extremes. Each step lands between the average and 2^15 c_d.
    rng = gen_cases.random.Random(11)

    def sample():
        return (rng.choice((-32, 31)), rng.choice((-32, 31)))

    vectors = [gen_cases.constant_vector(sample(), sample()) if v % 2 else
               ([sample() for _ in range(16)], [sample() for _ in range(16)]) for v in range(60)]
    largest = 2 * 127 * 127
    for leak in (0, 1, 3, 8, 15):
        registers = {CTRL: PENALTY, STEP: gen_cases.step_register(6, 6, 0, leak)}
        core = Core(3, CoreConfig(registers), [(0x7F00, 0x7F00)] * 6).run(gen_cases.all_valid(vectors))
        before = [(0, 0)] * 3
        for t in core.trace:
            assert all(part > -128 for y in t["y_x"] + t["y_y"] for part in y)
            for rho, previous, c in zip(t["rho"], before, t["correlations"]):
                for part in (0, 1):
                    target = c[part] << 15
                    assert min(previous[part], target) <= rho[part] <= max(previous[part], target)
                    assert abs(rho[part]) <= largest << 15
            assert all(abs(part) <= largest for r in t["r"] for part in r)
            before = t["rho"]
        assert max(abs(part) for t in core.trace for c in t["correlations"] for part in c) == largest

    # From one extreme to the other at every LEAK
    for leak in range(16):
        rho = (largest << 15, -largest << 15)
        for v in range(40):
            target = (-largest, largest) if v % 2 == 0 else (largest, -largest)
            following = average_step(rho, target, leak)
            for part in (0, 1):
                assert min(rho[part], target[part] << 15) <= following[part] <= max(rho[part], target[part] << 15)
            rho = following


# PENALTY

def constant_penalty_core(x, y, registers, accumulators=None, count=12):
    vectors = gen_cases.all_valid([gen_cases.constant_vector(x, y)] * count)
    return Core(3, CoreConfig(registers), accumulators).run(vectors)


def hand_terms(tap, x, y, y_x, y_y):
    """T[tap]_d of a constant vector, equal at every lag."""
    if tap < 3:
        return cadd(cmul(conj(x), y_y), cmul(conj(y_x), y))
    return csub(cmul(conj(y), y_y), cmul(conj(y_x), x))


def expected_step(penalty_sum, shift):
    return csat(crnd((8 * penalty_sum[0], 8 * penalty_sum[1]), shift), 16)


def test_penalty_uses_the_average_before_the_update():
    # Cross taps make rho complex, and LEAK 2 moves it on every vector
    x = (17, -9)
    y = (-6, 13)
    accumulators = spike(3)
    accumulators[4] = (40 * 256, -24 * 256)
    registers = {CTRL: PENALTY, ERROR_SHIFT: 0, STEP: gen_cases.step_register(0, 0, 0, 2)}
    core = constant_penalty_core(x, y, registers, accumulators)
    assert core.trace[0]["penalty_sum"] == (0, 0)
    before = (0, 0)
    moved = 0
    for t in core.trace:
        term = hand_terms(t["tap"], x, y, t["y_x"][4], t["y_y"][4])
        r = crnd(before, 15)
        assert len(set(t["rho"])) == 1
        assert t["r"] == [r] * 3
        assert t["penalty_sum"] == cmul((3 * r[0], 3 * r[1]), term)
        moved += crnd(t["rho"][1], 15) != r
        before = t["rho"][1]
    assert moved > 6


def test_penalty_acts_below_the_old_dead_zone():
    # X and Y are opposed, so rho_0 = yx conj(yy) settles at -100 and both terms of T_xy cancel. T_xx is
    # -200 at every lag, and a shift of 12 leaves a step of 117.
    registers = {CTRL: PENALTY, STEP: gen_cases.step_register(6, 6, 0, 2)}
    core = constant_penalty_core((10, 0), (-10, 0), registers, count=100)
    assert core.trace[-1]["r"][1] == (-100, 0)
    for t in core.trace:
        expected = -600 * t["r"][1][0] if t["tap"] < 3 else 0
        assert t["penalty_sum"] == (expected, 0)
    assert all(t["penalty"] == ((117, 0) if t["tap"] < 3 else (0, 0)) for t in core.trace[60:])


def test_penalty_shift_is_error_shift_plus_step_plus_beta():
    # MU_CO and MU_CR differ, so a tap shifted by the other tap's step gives another p
    x = (17, -9)
    y = (-6, 13)
    accumulators = spike(3)
    accumulators[4] = (40 * 256, -24 * 256)
    other_step = 0
    for error_shift, mu_co, mu_cr, beta in ((0, 1, 5, 3), (4, 5, 1, 0), (2, 0, 3, 6), (7, 2, 2, 2)):
        registers = {CTRL: PENALTY, ERROR_SHIFT: error_shift, STEP: gen_cases.step_register(mu_co, mu_cr, beta, 2)}
        core = constant_penalty_core(x, y, registers, accumulators)
        for t in core.trace[1:]:
            mu, other = (mu_co, mu_cr) if t["tap"] < 3 else (mu_cr, mu_co)
            penalty_sum = t["penalty_sum"]
            assert penalty_sum != (0, 0)
            assert t["penalty"] == expected_step(penalty_sum, error_shift + mu + beta)
            other_step += t["penalty"] != expected_step(penalty_sum, error_shift + other + beta)
    assert other_step > 20


def test_penalty_clear_gives_no_step():
    x = (17, -9)
    y = (-6, 13)
    accumulators = spike(3)
    accumulators[4] = (40 * 256, -24 * 256)
    core = constant_penalty_core(x, y, {CTRL: 0, ERROR_SHIFT: 0, STEP: gen_cases.step_register(0, 0, 0, 2)},
                                 accumulators)
    assert all(t["penalty"] == (0, 0) for t in core.trace)
    assert any(t["penalty_sum"] != (0, 0) for t in core.trace)


LARGEST_PENALTY_SUM = 3 * 32258 * 16256


def largest_penalty_core(error_shift, mu, beta):
    # Real taps of 127 in h_xx on samples of -32 - j32 give -127 - j127 on both rows, because the cross
    # taps are 0. LEAK 0 makes r_d the last c_d.
    accumulators = [(0x7F00, 0)] * 4 + [(0, 0)] * 4
    registers = {CTRL: PENALTY, ERROR_SHIFT: error_shift, STEP: gen_cases.step_register(mu, mu, beta, 0)}
    vectors = gen_cases.all_valid([gen_cases.constant_vector((-32, -32), (-32, -32))] * 10)
    return Core(4, CoreConfig(registers), accumulators).run(vectors)


def test_largest_term_and_correlation_are_exact():
    # c_d of 32,258 and T_xx of 16,256 are the largest of each, and T_xy cancels
    core = largest_penalty_core(0, 0, 0)
    windows = [[(-32, -32)] * 4 for _ in range(8)]
    for t in core.trace[1:]:
        assert t["y_x"][3:6] == t["y_y"][3:6] == [(-127, -127)] * 3
        assert t["correlations"] == t["r"] == [(32258, 0)] * 3
        assert t["rho"] == [(32258 << 15, 0)] * 3
        h_xx = t["tap"] < 4
        terms = core.penalty_terms(t["tap"], windows, windows, t["y_x"], t["y_y"])
        assert terms == [(16256, 0) if h_xx else (0, 0)] * 3
        assert t["penalty_sum"] == ((LARGEST_PENALTY_SUM, 0) if h_xx else (0, 0))
        assert t["penalty"] == ((32767, 0) if h_xx else (0, 0))


def test_penalty_shift_of_36_or_more_gives_zero():
    # 8 P is exact in 36 bits, so from a shift of 36 on every P of 33 bits gives 0
    for shift in range(36, 46):
        assert penalty_step(((1 << 32) - 1, 1 - (1 << 32)), shift) == (0, 0)
    assert penalty_step((1 << 31, -(1 << 31) - 1), 35) == (1, -1)

    # The largest P the core can form still moves its tap at shifts of 33 and 34
    for error_shift, mu, beta, expected in ((22, 11, 0, (1, 0)), (23, 11, 0, (1, 0)), (12, 11, 11, (1, 0)),
                                            (23, 11, 1, (0, 0)), (23, 11, 2, (0, 0)), (23, 11, 11, (0, 0))):
        core = largest_penalty_core(error_shift, mu, beta)
        h_xx = [t for t in core.trace[1:] if t["tap"] < 4]
        assert all(t["penalty_sum"] == (LARGEST_PENALTY_SUM, 0) for t in h_xx)
        assert all(t["penalty"] == expected for t in h_xx), (error_shift, mu, beta)


def full_scale_penalty_core(error_shift, mu, beta):
    # Full-scale samples through taps at 127 saturate every output, and LEAK 0 makes r_d the last c_d
    accumulators = [(0x7F00, 0x7F00)] * 6
    registers = {CTRL: PENALTY, ERROR_SHIFT: error_shift, STEP: gen_cases.step_register(mu, mu, beta, 0)}
    return constant_penalty_core((-32, -32), (-32, 31), registers, accumulators, count=8)


def test_penalty_saturates_only_after_its_shift():
    # An 8 P of about 6.3e9 gives p of about 24,000 at a shift of 18 and saturates at shifts of 17 and less
    for error_shift, mu, beta, saturated in ((0, 0, 0, True), (9, 4, 4, True), (10, 4, 4, False),
                                             (4, 4, 10, False)):
        core = full_scale_penalty_core(error_shift, mu, beta)
        for t in core.trace[1:]:
            penalty_sum = t["penalty_sum"]
            shifted = crnd((8 * penalty_sum[0], 8 * penalty_sum[1]), error_shift + mu + beta)
            assert all(abs(part) > 2000 for part in shifted)
            assert any(abs(part) > 32767 for part in shifted) == saturated
            assert t["penalty"] == csat(shifted, 16)
            assert all(abs(part) <= 32767 for part in t["penalty"])
    core = full_scale_penalty_core(0, 0, 0)
    assert any(abs(part) == 32767 for t in core.trace for part in t["penalty"])


def test_penalty_fields_are_taken_two_cycles_before_the_update():
    # Vector c is updated at the end of c + 13, so a change from cycle 50 on first reaches vector 39, whose
    # penalty tap is h_xy[0]. MU_CO first reaches the next h_xx tap, vector 42.
    x = (17, -9)
    y = (-6, 13)
    accumulators = spike(3)
    accumulators[4] = (40 * 256, -24 * 256)
    registers = {CTRL: PENALTY, ERROR_SHIFT: 4, STEP: gen_cases.step_register(3, 3, 3, 2)}
    vectors = gen_cases.all_valid([gen_cases.constant_vector(x, y)] * 80)
    base = Core(3, CoreConfig(registers), accumulators).run(vectors)
    for change, first_vector in (({ERROR_SHIFT: 6}, 39), ({STEP: gen_cases.step_register(3, 3, 5, 2)}, 39),
                                 ({STEP: gen_cases.step_register(1, 3, 3, 2)}, 42),
                                 ({STEP: gen_cases.step_register(3, 1, 3, 2)}, 39), ({CTRL: 0}, 39)):
        core = Core(3, CoreConfig(registers), accumulators)
        core.change_config(50, CoreConfig({**registers, **change}))
        core.run(vectors)
        first = next(c for c in range(80) if core.trace[c]["penalty"] != base.trace[c]["penalty"])
        assert first == first_vector, change


def test_actions_change_neither_the_average_nor_the_tap_counter():
    # A restart and a tap write change the outputs, but rho and t carry on from where they were
    x = (17, -9)
    y = (-6, 13)
    accumulators = spike(3)
    accumulators[4] = (40 * 256, -24 * 256)
    registers = {CTRL: PENALTY, ERROR_SHIFT: 0, STEP: gen_cases.step_register(0, 0, 0, 2)}
    core = Core(3, CoreConfig(registers), accumulators)
    core.schedule_action(21, (RESTART, None, None))
    core.schedule_action(33, (TAP_WRITE, 3, (-50 * 256, 30 * 256)))
    core.run(gen_cases.all_valid([gen_cases.constant_vector(x, y)] * 45))
    assert core.trace[21]["y_x"] != core.trace[20]["y_x"] and core.trace[33]["y_x"] != core.trace[32]["y_x"]
    before = [(0, 0)] * 3
    for c, t in enumerate(core.trace):
        assert t["tap"] == c % 6
        assert t["rho"] == [average_step(rho, c_d, 2) for rho, c_d in zip(before, t["correlations"])]
        before = t["rho"]
    assert core.trace[20]["rho"] != [(0, 0)] * 3 and core.trace[32]["rho"] != [(0, 0)] * 3


def test_update_subtracts_the_penalty_from_its_tap():
    # The update of vector c is seen by vector c + 14
    registers = {CTRL: ADAPT | PENALTY, MODULUS: 512, ERROR_SHIFT: 5, STEP: gen_cases.step_register(3, 5, 1, 3)}
    vectors = gen_cases.all_valid(gen_cases.dual_polarization(gen_cases.random.Random(5), 60, 16, 16, 0.6, 0.3, 1.0))
    core = Core(3, CoreConfig(registers)).run(vectors)
    penalties = 0
    for c in range(40):
        t = core.trace[c]
        before = core.trace[c + 13]["accumulators"]
        after = core.trace[c + 14]["accumulators"]
        for index in range(6):
            step = crnd(t["totals"][index], 3 if index < 3 else 5)
            if index == t["tap"]:
                step = csub(step, t["penalty"])
            assert after[index] == csat(cadd(before[index], step), 16)
        penalties += t["penalty"] != (0, 0)
    assert penalties > 10


def test_adapt_off_stops_updates():
    vectors = gen_cases.dual_polarization(gen_cases.random.Random(1), 60, 16, 16, 0.6, 0.3, 1.0)
    registers = {CTRL: 3, STEP: gen_cases.step_register(2, 2, 4, 4)}
    core = Core(3, CoreConfig(registers))
    core.change_config(30, CoreConfig({**registers, CTRL: 2}))
    core.run(gen_cases.all_valid(vectors))
    accumulators = [t["accumulators"] for t in core.trace]
    assert accumulators[29] != accumulators[30] != spike(3)
    assert all(value == accumulators[30] for value in accumulators[30:])


# SATURATION FLAG

IDLE = (0, None, None)


def part_value(part, value, other=0):
    return (value, other) if part == 0 else (other, value)


def snapshot_flags(core):
    return [flags for _, _, flags in core.snapshots]


def idle_core(actions, snapshots, accumulators=None, cycles=60):
    core = Core(4, CoreConfig(), accumulators)
    for cycle, action in actions:
        core.schedule_action(cycle, action)
    for cycle in snapshots:
        core.schedule_snapshot(cycle)
    return core.run([IDLE] * cycles)


def saturating_core(part, snapshots, valid_cycles, cycles=60, value=-32768):
    # X is 16 + j16 in every sample and Y is 0, so under the spike and h_xy[0] = -127 or -j127 every symbol has
    # modulus 512 and the gradient is 0. The one vector with ADAPT clear fills the window history.
    accumulators = spike(4)
    accumulators[4] = part_value(part, value)
    core = Core(4, CoreConfig(), accumulators)
    core.change_config(20, CoreConfig({CTRL: 1}))
    for cycle in snapshots:
        core.schedule_snapshot(cycle)
    vector = (1, [(16, 16)] * 16, [(0, 0)] * 16)
    return core.run([vector if c == 0 or c in valid_cycles else IDLE for c in range(cycles)])


def test_tap_write_of_a_limit_sets_the_flag():
    for tap in range(8):
        for part in (0, 1):
            for limit in (32767, -32767):
                core = idle_core([(10, (TAP_WRITE, tap, part_value(part, limit, 1234)))], [20, 30])
                assert snapshot_flags(core) == [1, 0], (tap, part, limit)


def test_tap_write_next_to_a_limit_sets_the_flag_only_beside_another_limit():
    for tap in range(1, 8):
        for part in (0, 1):
            for value in (32766, -32766, -32768):
                write = (TAP_WRITE, tap, part_value(part, value))
                assert snapshot_flags(idle_core([(10, write)], [20])) == [0], (tap, part, value)
                limit = (TAP_WRITE, 0, (0, -32767))
                core = idle_core([(5, limit), (15, write), (25, (TAP_WRITE, 0, (0, 0))), (35, write)], [10, 20, 30, 40])
                assert snapshot_flags(core) == [1, 1, 0, 0], (tap, part, value)


def test_limit_written_in_the_snapshot_cycle_counts_for_the_next_snapshot():
    # The action seen from cycle 20 is applied in cycle 19, beside a snapshot of cycle 19
    write = (TAP_WRITE, 5, (0, 32767))
    for snapshot in range(16, 24):
        core = idle_core([(20, write)], [snapshot, 40])
        assert snapshot_flags(core) == ([0, 1] if snapshot < 20 else [1, 0]), snapshot
        assert holds_limit(core.snapshots[0][1]) == (snapshot >= 20)


def test_update_to_minus_32767_counts_once_around_a_snapshot():
    # The update of the vector of cycle 30 is written at the end of cycle 43 and seen from cycle 44
    for part in (0, 1):
        for snapshot in range(40, 48):
            core = saturating_core(part, [snapshot, 55], {30})
            expected = [1, 0] if snapshot >= 44 else [0, 1]
            assert snapshot_flags(core) == expected, (part, snapshot)
            assert core.snapshots[0][1][4] == part_value(part, -32767 if snapshot >= 44 else -32768)
            assert core.snapshots[1][1][4] == part_value(part, -32767)


def test_limit_held_is_reported_after_every_update_only():
    # An accumulator that starts at -32767 is no hit until an update writes it
    for part in (0, 1):
        core = saturating_core(part, [25, 50, 60, 90, 100], {30, 65}, cycles=110, value=-32767)
        assert snapshot_flags(core) == [0, 1, 0, 1, 0], part


def test_restart_neither_sets_nor_clears_the_flag():
    limit = (TAP_WRITE, 3, (-32767, 0))
    core = idle_core([(10, limit), (15, (RESTART, None, None)), (30, (RESTART, None, None))], [20, 40])
    assert snapshot_flags(core) == [1, 0]
    assert core.snapshots[0][1] == spike(4)


def test_core_reset_clears_the_flag_and_keeps_the_copy():
    limit = (TAP_WRITE, 2, (32767, 0))
    core = Core(4, CoreConfig())
    core.schedule_action(5, limit)
    core.schedule_snapshot(8)
    core.schedule_action(12, limit)
    core.schedule_core_reset(15, 25)
    core.schedule_snapshot(20)
    core.run([IDLE] * 30)
    assert snapshot_flags(core) == [1]
    assert core.snapshot_flags == 1 and core.accumulators == spike(4)

    # The first snapshot after the reset covers the cycles from its end on
    core.schedule_snapshot(32)
    core.schedule_action(36, limit)
    core.schedule_snapshot(40)
    core.run([IDLE] * 15)
    assert snapshot_flags(core) == [1, 0, 1]


def test_every_hit_belongs_to_one_snapshot():
    rng = gen_cases.random.Random(17)
    values = [32767, -32767, 32766, -32766, -32768, 0, 1000]
    for trial in range(40):
        actions = {}
        for cycle in rng.sample(range(2, 200), 30):
            if rng.random() < 0.1:
                actions[cycle] = (RESTART, None, None)
            else:
                actions[cycle] = (TAP_WRITE, rng.randrange(8), (rng.choice(values), rng.choice(values)))
        snapshots = sorted(rng.sample(range(1, 210), 12))
        core = idle_core(sorted(actions.items()), snapshots, cycles=220)

        # Replayed alone, the actions give the cycles of the hits. Snapshot s reports those after the snapshot
        # before it, up to s itself.
        accumulators = spike(4)
        hits = set()
        for cycle in sorted(actions):
            kind, tap, value = actions[cycle]
            if kind == RESTART:
                accumulators = spike(4)
            else:
                accumulators[tap] = value
            if holds_limit(accumulators):
                hits.add(cycle)
        expected = []
        before = -1
        for snapshot in snapshots:
            expected.append(int(any(before < cycle <= snapshot for cycle in hits)))
            before = snapshot
        assert snapshot_flags(core) == expected, trial


def test_hit_runs_give_every_snapshots_flag():
    # The bench judges the snapshots that it takes during a case by the runs of hit cycles in its files.
    case = gen_cases.saturation(4)
    registers, accumulators = case.initial_state(4)
    core = Core(4, CoreConfig(registers), accumulators)
    snapshots = list(range(5, len(case.stimulus) + 20, 13))
    for cycle in snapshots:
        core.schedule_snapshot(cycle)
    core.run(case.stimulus)
    runs = gen_cases.hit_runs(core.hit_cycles)
    assert sum(last - first + 1 for first, last in runs) == len(core.hit_cycles)
    assert all(earlier[1] + 1 < later[0] for earlier, later in zip(runs, runs[1:]))
    expected = []
    before = -1
    for snapshot in snapshots:
        expected.append(int(any(first <= snapshot and last > before for first, last in runs)))
        before = snapshot
    assert snapshot_flags(core) == expected
    assert 0 in expected and 1 in expected


def test_snapshot_flags_answer():
    assert snapshot_flags_answer(READ, 0xFFFFFFFF, None, False, False) == (NOT_READY, 0)
    assert snapshot_flags_answer(READ, 0, 1, True, False) == (ANSWERED, 1)
    assert snapshot_flags_answer(READ, 0, 0, True, False) == (ANSWERED, 0)
    assert snapshot_flags_answer(READ, 0, 1, True, True) == (NOT_READY, 0)
    assert snapshot_flags_answer(READ, 0, 1, False, False) == (NOT_READY, 0)
    assert snapshot_flags_answer(WRITE, 0xFFFFFFFF, 1, True, False) == (ANSWERED, 0xFFFFFFFF)
    assert snapshot_flags_answer(WRITE, 0x5A, None, False, True) == (ANSWERED, 0x5A)
    assert snapshot_flags_answer(READ, 0, 3, True, False) == (ANSWERED, 3)
    assert snapshot_flags_answer(READ, 0, 2, True, False) == (ANSWERED, 2)
    assert snapshot_flags_answer(READ, 0, 3, True, True) == (NOT_READY, 0)


# HOLD ON SATURATION

def held_flags(core):
    return [(flags >> 1, flags & 1) for _, _, flags in core.snapshots]


def test_ctrl_keeps_the_hold_bit():
    registers = dict(RESET_REGISTERS)
    for data, stored in ((0x4, 0x4), (0x7, 0x7), (0xFFFFFFF8, 0x0), (0xFFFFFFFB, 0x3), (0xC, 0x4)):
        store_register(registers, CTRL, data)
        assert registers[CTRL] == stored, data
        assert CoreConfig(registers).hold == stored >> 2
    assert CoreConfig().hold == 0


def hold_core(actions, snapshots, accumulators=None, cycles=60, config_changes=(), registers=None):
    core = Core(4, CoreConfig(registers if registers is not None else {CTRL: HOLD}), accumulators)
    for cycle, action in actions:
        core.schedule_action(cycle, action)
    for cycle in snapshots:
        core.schedule_snapshot(cycle)
    for cycle, config in config_changes:
        core.change_config(cycle, CoreConfig(config))
    return core.run([IDLE] * cycles)


def test_tap_write_of_a_limit_sets_held_the_cycle_after_its_hit():
    # The write applied in cycle 9 is seen in cycle 10, its hit's cycle, and HELD is set from cycle 11
    for tap in range(8):
        for value in ((32767, 5), (-32767, 5), (5, 32767), (5, -32767)):
            core = hold_core([(10, (TAP_WRITE, tap, value))], [10, 11, 20])
            assert held_flags(core) == [(0, 1), (1, 0), (1, 0)], (tap, value)
            assert core.held_cycles[0] == 11
    for value in ((32766, 0), (-32766, 0), (-32768, 0)):
        core = hold_core([(10, (TAP_WRITE, 3, value))], [20])
        assert held_flags(core) == [(0, 0)], value


def test_only_restart_core_reset_or_a_clear_set_release_held():
    limit = (TAP_WRITE, 0, (32767, 0))
    core = hold_core([(10, limit), (20, (TAP_WRITE, 0, (0, 0))), (30, (TAP_WRITE, 5, (-32766, 0)))], [25, 35])
    assert held_flags(core) == [(1, 1), (1, 0)]
    core = hold_core([(10, limit), (20, (RESTART, None, None))], [19, 20, 21])
    assert held_flags(core) == [(1, 1), (0, 0), (0, 0)]

    core = Core(4, CoreConfig({CTRL: HOLD}))
    core.schedule_action(10, limit)
    core.schedule_core_reset(20, 30)
    core.change_config(35, CoreConfig({CTRL: HOLD}))
    for cycle in (15, 31, 40):
        core.schedule_snapshot(cycle)
    core.run([IDLE] * 45)
    assert held_flags(core) == [(1, 1), (0, 0), (0, 0)]
    assert core.held_cycles == list(range(11, 20))

    # A set with the bit clear clears HELD in its first cycle in force, and a set with it again does not
    # bring HELD back without a hit
    core = hold_core([(10, limit)], [24, 25, 40], config_changes=[(25, {CTRL: 0}), (30, {CTRL: HOLD})])
    assert held_flags(core) == [(1, 1), (0, 0), (0, 0)]
    assert core.held_cycles == list(range(11, 25))


def test_snapshot_flags_bit_1_is_the_hold_state_of_the_snapshot_cycle():
    limit = (TAP_WRITE, 2, (0, -32767))
    for snapshot in range(8, 14):
        core = hold_core([(10, limit)], [snapshot, 30])
        expected = {9: [(0, 0), (1, 1)], 10: [(0, 1), (1, 0)]}.get(snapshot, [(0, 0), (1, 1)] if snapshot < 10
                                                                    else [(1, 1), (1, 0)])
        assert held_flags(core) == expected, snapshot


# Full-scale vectors of 31 + j31 on X and Y under h_xx taps whose sum points away from the limit move every h_xx
# part of the limit's kind by rnd(2032, MU_CO) towards it, 32 at the reset STEP. The bench relies on this.
FULL_SCALE = (1, [(31, 31)] * 16, [(31, 31)] * 16)
FAST_STEP = gen_cases.step_register(4, 6, 8, 4)
CROSSING_BURST = 40                       # the burst's first vector, its first update at 53


def crossing_accumulators(limit_case, near):
    sign = 1 if limit_case % 2 == 0 else -1
    accumulators = [(0, 0)] * 8
    for t in range(4):
        accumulators[t] = part_value(limit_case // 2, sign * near if t == 1 else -sign * 32000)
    return accumulators


def crossing_core(limit_case, near, ctrl, bursts, gap=40):
    # The vector of cycle 0 fills the window history with ADAPT clear
    core = Core(4, CoreConfig(), crossing_accumulators(limit_case, near))
    core.change_config(20, CoreConfig({CTRL: ctrl}))
    core.schedule_snapshot(30)
    stimulus = [FULL_SCALE] + [IDLE] * (CROSSING_BURST - 1)
    for count in bursts:
        stimulus += [FULL_SCALE] * count + [IDLE] * gap
        core.schedule_snapshot(len(stimulus) - 5)
    return core, stimulus


def test_one_update_lands_after_the_one_that_reached_the_limit():
    for limit_case in range(4):
        sign = 1 if limit_case % 2 == 0 else -1
        for hold, landed in ((1, (4, 4)), (0, (8, 16))):
            core, stimulus = crossing_core(limit_case, 32697, ADAPT | HOLD * hold, [8, 8])
            core.run(stimulus)
            for (_, words, flags), count in zip(core.snapshots[1:], landed):
                assert words[1] == part_value(limit_case // 2, sign * 32767), (limit_case, hold)
                assert words[0] == part_value(limit_case // 2, -sign * (32000 - 32 * count)), (limit_case, hold)
                assert words[4:] == [(0, 0)] * 4
            assert held_flags(core)[1:] == ([(1, 1), (1, 0)] if hold else [(0, 1), (0, 1)]), (limit_case, hold)


def bench_replay(start, updates, hold_first, kind, at, data=None, step=32, fast_step=127):
    """The bench's replay of one alignment: cycle 0 is the burst's first update."""
    accumulators = list(start)
    held = written = saturated = False
    event_snapshot = None
    for c in range(-24, updates + 24):
        hold_now = data & HOLD if kind == "set" and c >= at else HOLD * hold_first
        hold_next = data & HOLD if kind == "set" and c + 1 >= at else HOLD * hold_first
        hit = written and holds_limit(accumulators)
        if kind == "snapshot" and c == at:
            event_snapshot = (list(accumulators), int(held) << 1 | int(saturated or hit))
            saturated = False
        elif hit:
            saturated = True
        written = restarted = False
        if kind in ("restart", "tap_write") and c == at:
            if kind == "restart":
                accumulators = spike(4)
                restarted = True
            else:
                accumulators[6] = data
            written = True
        elif 0 <= c < updates and not held:
            size = fast_step if kind == "set" and c >= at + 2 else step
            accumulators = [(sat(a[0] + size, 16), a[1]) if t < 4 else a for t, a in enumerate(accumulators)]
            written = True
        held = bool(hold_now and hold_next and (held or hit) and not restarted)
    return accumulators, int(held) << 1 | int(saturated), event_snapshot


def test_bench_replay_of_each_alignment():
    start = crossing_accumulators(0, 32761)
    for kind, updates, hold_first, data in (("restart", 4, 1, None), ("tap_write", 4, 1, (0x0456, 0x0123)),
                                            ("snapshot", 3, 1, None), ("set", 6, 1, ADAPT), ("set", 6, 0, ADAPT | HOLD)):
        outcomes = set()
        for at in range(-6, 10):
            core, stimulus = crossing_core(0, 32761, ADAPT | HOLD * hold_first, [updates], gap=60)
            update = CROSSING_BURST + 13
            if kind == "restart":
                core.schedule_action(update + at + 1, (RESTART, None, None))
            elif kind == "tap_write":
                core.schedule_action(update + at + 1, (TAP_WRITE, 6, data))
            elif kind == "snapshot":
                core.schedule_snapshot(update + at)
            else:
                core.change_config(update + at, CoreConfig({CTRL: data, STEP: FAST_STEP}))
            core.run(stimulus)
            accumulators, flags, event_snapshot = bench_replay(start, updates, hold_first, kind, at, data)
            assert (core.snapshots[-1][1], core.snapshots[-1][2]) == (accumulators, flags), (kind, hold_first, at)
            if kind == "snapshot":
                assert (core.snapshots[1][1], core.snapshots[1][2]) == event_snapshot, at
            outcomes.add((tuple(accumulators), flags, None if event_snapshot is None else tuple(event_snapshot[0])))
        assert len(outcomes) > 1, kind


def test_hit_in_the_last_cycle_before_a_clear_set_drops_nothing():
    # The burst's update 0 reaches the limit and cycle 1 is the hit. With the clear set in force from cycle 2
    # the hit finds the copy clear in the next cycle, so all six updates land.
    start = crossing_accumulators(0, 32761)
    landed = {}
    for at in range(-2, 8):
        accumulators, flags, _ = bench_replay(start, 6, 1, "set", at, ADAPT)
        landed[at] = accumulators[0][0] + 32000
        assert flags == 1, at
    assert landed[2] == 4 * 32 + 2 * 127 and landed[3] == 4 * 32 + 127 and landed[8 - 1] == 2 * 32
    assert len(set(landed.values())) == len(landed) - 1

    # With the copy clear in the hit's cycle and set from the next, the next hit holds
    accumulators, flags, _ = bench_replay(start, 6, 0, "set", 2, ADAPT | HOLD)
    assert accumulators[0][0] + 32000 == 3 * 32 and flags == 3


def test_restart_in_the_hit_cycle_wins():
    start = crossing_accumulators(0, 32761)
    accumulators, flags, _ = bench_replay(start, 4, 1, "restart", 1)
    assert flags == 1 and accumulators[1][0] == 0x4000 + 2 * 32
    accumulators, flags, _ = bench_replay(start, 4, 1, "tap_write", 1, (0x0456, 0x0123))
    assert flags == 3 and accumulators[0][0] + 32000 == 32 and accumulators[6] == (0x0456, 0x0123)


FLAT = (1, [(16, 16)] * 16, [(0, 0)] * 16)


def flat_held_core(release_cycle, by_restart, cycles=120):
    accumulators = [(-32000, 0)] * 4 + [(0, 0)] * 4
    core = Core(4, CoreConfig({CTRL: ADAPT | HOLD}), accumulators)
    core.schedule_action(10, (TAP_WRITE, 1, (32767, 0)))
    if by_restart:
        core.schedule_action(release_cycle + 1, (RESTART, None, None))
    else:
        core.change_config(release_cycle, CoreConfig({CTRL: ADAPT}))
    core.run([FLAT] * cycles)
    return core


def test_first_update_after_a_release_lands_in_the_first_cycle_with_held_clear():
    # The tiles keep computing a gradient of 16 under the held taps. After a RESTART in cycle r the vectors
    # of cycles r - 12 to r land, and those under the spike have a gradient of 0.
    for release in range(40, 70, 3):
        core = flat_held_core(release, True)
        assert core.held_cycles == list(range(11, release + 1)), release
        assert core.accumulators[:4] == [(13 * 16 + a[0], a[1]) for a in spike(4)[:4]], release
        outputs = {cycle - OUTPUT_CYCLE: (y_x, y_y) for cycle, y_x, y_y in core.outputs}
        changed = [c for c in range(2, 120) if outputs[c] != outputs[c - 1]]
        assert changed == [10, release + 1], release

        # released by a set with the bit clear, the vectors from 13 cycles before it land
        core = flat_held_core(release, False)
        assert core.held_cycles == list(range(11, release)), release
        assert core.accumulators[0] == (-32000 + 16 * (119 - release + 14), 0), release


def test_held_cycles_do_not_count_for_the_flag():
    core, stimulus = crossing_core(0, 32767, ADAPT | HOLD, [8, 8, 8])
    core.run(stimulus)
    assert held_flags(core)[1:] == [(1, 1), (1, 0), (1, 0)]
    assert core.snapshots[1][1] == core.snapshots[3][1]


def test_case_under_the_hold_follows_its_hit_file_to_the_first_hit():
    # The bench runs cases under the hold from their files: up to the first hit h the path is the same, HELD
    # sets in cycle h + 1 and only the hits of h and h + 1 remain.
    for generator in (gen_cases.saturation, gen_cases.gaps):
        free = generator(4)
        held = generator(4)
        held.hold = True
        free.simulate(4)
        held.simulate(4)
        for free_core, held_core in zip(free.results, held.results):
            hits = free_core.hit_cycles
            if not hits:
                assert held_core.outputs == free_core.outputs and held_core.accumulators == free_core.accumulators
                assert not held_core.held_cycles
                continue
            first = hits[0]
            assert held_core.hit_cycles == [c for c in hits if c <= first + 1]
            assert held_core.held_cycles == list(range(first + 1, held_core.cycle))
            lines = [c for c, line in enumerate(held.stimulus) if line[0]]
            for index, line in enumerate(lines):
                if line <= first + 1:
                    assert held_core.outputs[index][1:] == free_core.outputs[index][1:], line
                if line >= first + 1:
                    assert held_core.trace[index]["accumulators"] == held_core.accumulators, line
            assert generator is gen_cases.saturation


# CASE CHECKS

def fails(check, case):
    try:
        check(case, case.n_taps)
    except AssertionError:
        return True
    return False


def test_zero_gradient_check_catches_truncated_gradients():
    def truncated(error, window):
        return [csat((product[0] >> 5, product[1] >> 5), 8)
                for product in (cmul(error, conj(x)) for x in window)]

    for n_taps in (2, 3, 4):
        case = gen_cases.restart_zero_gradient(n_taps)
        case.candidate_cycles = lambda: [case.event[0]]
        case.n_taps = n_taps
        case.simulate(n_taps)
        assert not fails(gen_cases.check_zero_gradient, case)

        exact = satinwood_model.partial_gradients
        satinwood_model.partial_gradients = truncated
        try:
            case.simulate(n_taps)
        finally:
            satinwood_model.partial_gradients = exact
        assert fails(gen_cases.check_zero_gradient, case)


def test_penalty_check_catches_first_term_only():
    def first_term_only(self, tap, windows_x, windows_y, y_x, y_y):
        n_taps = self.n_taps
        windows = windows_x if tap < n_taps else windows_y
        return [cmul(conj(windows[4][tap % n_taps]), y_y[4 - lag]) for lag in (-1, 0, 1)]

    for n_taps in (2, 3, 4):
        case = gen_cases.penalty_imbalance(n_taps)
        case.n_taps = n_taps
        case.simulate(n_taps)
        assert not fails(gen_cases.check_penalty, case)

        full = Core.penalty_terms
        Core.penalty_terms = first_term_only
        try:
            case.simulate(n_taps)
        finally:
            Core.penalty_terms = full
        assert fails(gen_cases.check_penalty, case)



def test_penalty_check_catches_a_missing_or_muted_penalty():
    # PENALTY clear leaves |rho_0| rising, and ERROR_SHIFT 23 mutes the CMA error and the penalty alike
    for n_taps in (2, 4):
        for offset, change in ((CTRL, lambda data: data & ~PENALTY), (ERROR_SHIFT, lambda data: 23)):
            case = gen_cases.penalty_imbalance(n_taps)
            case.n_taps = n_taps
            case.writes = [(o, change(data) if o == offset else data) for o, data in case.writes]
            case.simulate(n_taps)
            assert fails(gen_cases.check_penalty, case), offset


def test_penalty_check_demands_the_margin():
    # BETA 3 alone passes, but the check also runs BETA 4, where CMA's pull wins at N = 3 and 4
    for n_taps in (3, 4):
        case = gen_cases.penalty_imbalance(n_taps)
        case.n_taps = n_taps
        case.writes = [(offset, data + (1 << 8) if offset == STEP else data) for offset, data in case.writes]
        case.simulate(n_taps)
        assert fails(gen_cases.check_penalty, case)


def test_error_range_check_catches_a_lost_shift_bit():
    for n_taps in (2, 3, 4):
        case = gen_cases.coarse_error(n_taps)
        case.n_taps = n_taps
        case.simulate(n_taps)
        assert not fails(gen_cases.check_error_range, case)

        case.writes = [(offset, data & ~8 if offset == ERROR_SHIFT else data) for offset, data in case.writes]
        case.simulate(n_taps)
        assert fails(gen_cases.check_error_range, case)


def test_tap_limits_check_catches_an_unlimited_tap():
    def unlimited(accumulator):
        return (accumulator[0] >> 8, accumulator[1] >> 8)

    for n_taps in (2, 3, 4):
        case = gen_cases.tap_limits(n_taps)
        case.n_taps = n_taps
        case.simulate(n_taps)
        assert not fails(gen_cases.check_tap_limits, case)

        limited = satinwood_model.tap_in_use
        satinwood_model.tap_in_use = unlimited
        try:
            case.simulate(n_taps)
        finally:
            satinwood_model.tap_in_use = limited
        assert fails(gen_cases.check_tap_limits, case)


def test_average_rounding_check_catches_a_truncated_average():
    for n_taps in (2, 3, 4):
        case = gen_cases.average_rounding(n_taps)
        case.n_taps = n_taps
        case.simulate(n_taps)
        assert not fails(gen_cases.check_average_rounding, case)

        rounded = satinwood_model.average_step
        satinwood_model.average_step = gen_cases.truncated_average_step
        try:
            case.simulate(n_taps)
            assert fails(gen_cases.check_average_rounding, case)
        finally:
            satinwood_model.average_step = rounded


def test_penalty_ties_check_catches_another_tie_rule():
    for n_taps in (2, 3, 4):
        case = gen_cases.penalty_ties(n_taps)
        assert gen_cases.check_penalty_ties(case, n_taps, quiet=True)

        rounded = satinwood_model.average_step
        satinwood_model.average_step = lambda rho, c, leak: satinwood_model.cadd(
            rho, tuple(gen_cases.round_half_even((part_c << satinwood_model.RHO_FRACTION) - part, leak)
                       for part, part_c in zip(rho, c)))
        try:
            case.simulate(n_taps)
            assert not gen_cases.check_penalty_ties(case, n_taps, quiet=True)
        finally:
            satinwood_model.average_step = rounded


def main():
    failures = 0
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
