import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SYMBOLS = 8
SAMPLES = 16
FIRST_TAP_CYCLE = 17                            # port cycle to taps in use
OUTPUT_CYCLE = 8                                # port cycle to output port
PORT_LOOP_CYCLES = FIRST_TAP_CYCLE + 5


def read_n_taps(path=ROOT / "rtl" / "mimo_pkg.sv"):
    match = re.search(r"parameter\s+int\s+N_TAPS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"no N_TAPS in {path}")
    n_taps = int(match.group(1))
    if not 2 <= n_taps <= 4:
        raise ValueError(f"N_TAPS {n_taps} out of 2 to 4")
    return n_taps


# ROUNDING AND SATURATION

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, width):
    limit = (1 << (width - 1)) - 1
    return max(-limit, min(limit, x))


# COMPLEX INTEGERS

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cneg(a):
    return (-a[0], -a[1])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def csum(values):
    total_i = 0
    total_q = 0
    for value in values:
        total_i += value[0]
        total_q += value[1]
    return (total_i, total_q)


# REGISTERS

CTRL = 0x000
MODULUS = 0x001
ERROR_SHIFT = 0x002
STEP = 0x003
RESTART = 0x010
SNAPSHOT = 0x011
SNAPSHOT_FLAGS = 0x012
TAP_WRITE = 0x100
TAP_READ = 0x200

RESET_REGISTERS = {CTRL: 0x0, MODULUS: 0x0200, ERROR_SHIFT: 6, STEP: 0x4866}

WRITE = 0
READ = 1
ANSWERED = 2
NOT_READY = 3


def store_register(registers, offset, data):
    """Ring register write as stored, with the fields' clamps."""
    if offset == CTRL:
        registers[CTRL] = data & 0x7
    elif offset == MODULUS:
        registers[MODULUS] = data & 0xFFFF
    elif offset == ERROR_SHIFT:
        registers[ERROR_SHIFT] = min(data & 0x1F, 23)
    elif offset == STEP:
        fields = [min((data >> 0) & 0xF, 11), min((data >> 4) & 0xF, 11),
                  min((data >> 8) & 0xF, 11), (data >> 12) & 0xF]
        registers[STEP] = fields[0] | fields[1] << 4 | fields[2] << 8 | fields[3] << 12
    else:
        raise ValueError(f"offset {offset:#x} is not a configuration register")


class CoreConfig:
    def __init__(self, registers=None):
        registers = {**RESET_REGISTERS, **(registers or {})}
        self.adapt = registers[CTRL] & 1
        self.penalty = (registers[CTRL] >> 1) & 1
        self.hold = (registers[CTRL] >> 2) & 1
        self.modulus = registers[MODULUS]
        self.error_shift = registers[ERROR_SHIFT]
        self.mu_co = registers[STEP] & 0xF
        self.mu_cr = (registers[STEP] >> 4) & 0xF
        self.beta = (registers[STEP] >> 8) & 0xF
        self.leak = (registers[STEP] >> 12) & 0xF


# TAPS

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def spike(n_taps):
    accumulators = [(0, 0)] * (2 * n_taps)
    if n_taps % 2:
        accumulators[(n_taps - 1) // 2] = (0x7F00, 0)
    else:
        accumulators[n_taps // 2 - 1] = (0x4000, 0)
        accumulators[n_taps // 2] = (0x4000, 0)
    return accumulators


ACCUMULATOR_LIMIT = 32767


def holds_limit(accumulators):
    return any(abs(part) == ACCUMULATOR_LIMIT for value in accumulators for part in value)


def tap_in_use(accumulator):
    return (max(accumulator[0] >> 8, -127), max(accumulator[1] >> 8, -127))


def row_taps(accumulators, n_taps):
    """Taps in use of both rows: (h_xx, h_xy, h_yy, h_yx)."""
    h_xx = [tap_in_use(a) for a in accumulators[:n_taps]]
    h_xy = [tap_in_use(a) for a in accumulators[n_taps:]]
    h_yy = [conj(h_xx[n_taps - 1 - n]) for n in range(n_taps)]
    h_yx = [cneg(conj(h_xy[n_taps - 1 - n])) for n in range(n_taps)]
    return h_xx, h_xy, h_yy, h_yx


# FILTER, ERROR AND GRADIENTS

def symbol_windows(samples, history, n_taps):
    """Windows of the 8 symbols, oldest sample first."""
    extended = list(history) + list(samples)
    offset = len(history)
    return [[extended[offset + 2 * k + 2 - n_taps + n] for n in range(n_taps)] for k in range(SYMBOLS)]


def fir(tap_co, tap_cr, win_co, win_cr):
    total = csum(cmul(h, x) for h, x in zip(tap_co, win_co))
    total = cadd(total, csum(cmul(h, x) for h, x in zip(tap_cr, win_cr)))
    return csat(crnd(total, 7), 8)


def cma_error(y, modulus, error_shift):
    difference = modulus - (y[0] * y[0] + y[1] * y[1])
    return csat(crnd((y[0] * difference, y[1] * difference), error_shift), 8)


def partial_gradients(error, window):
    return [csat(crnd(cmul(error, conj(x)), 5), 8) for x in window]


# CROSS-CORRELATION PENALTY

RHO_FRACTION = 15


def average_step(rho, correlation, leak):
    target = (correlation[0] << RHO_FRACTION, correlation[1] << RHO_FRACTION)
    return cadd(rho, crnd(csub(target, rho), leak))


def penalty_step(penalty_sum, shift):
    return csat(crnd((8 * penalty_sum[0], 8 * penalty_sum[1]), shift), 16)


# SATURATION FLAG READ

def snapshot_flags_answer(command, data, copy, snapshot_ready, core_reset):
    """Command and data with which a request to SNAPSHOT_FLAGS leaves the block."""
    if command == WRITE:
        return ANSWERED, data
    if snapshot_ready and not core_reset:
        return ANSWERED, copy & 3
    return NOT_READY, 0


# CORE

class Core:
    """The core datapath, one call of step() per core clock cycle.

    The accumulators hold the value of the current cycle, and a valid vector of cycle c is filtered with
    the taps derived from the accumulators of cycle c, which are the tile tap registers of cycle c + 3.
    Its update is written at the edge that ends cycle u = c + 13.

    The tiles register their configuration inputs, so their fields are looked up one cycle after the
    cycle of the stage that uses them. MU, BETA and PENALTY, and ERROR_SHIFT for the penalty's shift, are
    looked up two cycles before the update. The CMA error takes ERROR_SHIFT at its own stage.

    A snapshot of cycle s copies the accumulators of cycle s and the saturation flag with the hit of cycle s.
    Cycles in core reset process nothing and leave the core in its reset state.

    HELD of cycle c + 1 is set when the set in force has HOLD_ON_SATURATION in cycles c and c + 1 and cycle c
    had HELD or a hit, without a core reset or an applied RESTART. The update of a held cycle is dropped, and
    a snapshot copies HELD of its own cycle into bit 1 of its flags.
    """

    def __init__(self, n_taps, config, accumulators=None):
        self.n_taps = n_taps
        self.accumulators = list(accumulators) if accumulators is not None else spike(n_taps)
        self.history_x = [(0, 0)] * max(n_taps - 2, 0)
        self.history_y = [(0, 0)] * max(n_taps - 2, 0)
        self.rho = [(0, 0)] * 3
        self.penalty_tap = 0
        self.cycle = 0
        self.config_changes = [(0, config)]
        self.actions = {}
        self.pending = {}
        self.outputs = []
        self.trace = []

        # Saturation flag
        self.saturated = 0
        self.written = False                    # accumulators written at the end of the cycle before
        self.snapshot_cycles = set()
        self.reset_cycles = set()
        self.snapshot_words = None
        self.snapshot_flags = None
        self.snapshots = []
        self.hit_cycles = []

        # Hold on saturation
        self.held = False
        self.held_cycles = []

    # Configuration and actions

    def change_config(self, cycle, config):
        """The core uses config from core cycle `cycle` on."""
        self.config_changes.append((cycle, config))
        self.config_changes.sort(key=lambda change: change[0])

    def config_at(self, cycle):
        current = self.config_changes[0][1]
        for start, config in self.config_changes:
            if start <= cycle:
                current = config
        return current

    def schedule_action(self, cycle, action):
        """The accumulators show the action from core cycle `cycle` on."""
        self.actions[cycle] = action

    def schedule_snapshot(self, cycle):
        """The core takes a snapshot in core cycle `cycle`."""
        self.snapshot_cycles.add(cycle)

    def schedule_core_reset(self, first, last):
        """The core is in reset from core cycle `first` to `last`."""
        self.reset_cycles.update(range(first, last + 1))

    def apply_action(self, action):
        kind, tap, value = action
        if kind == RESTART:
            self.accumulators = spike(self.n_taps)
        else:
            self.accumulators[tap] = value

    # Datapath

    def penalty_terms(self, tap, windows_x, windows_y, y_x, y_y):
        """T[tap]_d for d = -1, 0, +1."""
        n_taps = self.n_taps
        terms = []
        for lag in (-1, 0, 1):
            yy = y_y[4 - lag]
            if tap < n_taps:
                m = tap
                term = cadd(cmul(conj(windows_x[4][m]), yy),
                            cmul(conj(y_x[4]), windows_y[4 - lag][n_taps - 1 - m]))
            else:
                m = tap - n_taps
                term = csub(cmul(conj(windows_y[4][m]), yy),
                            cmul(conj(y_x[4]), windows_x[4 - lag][n_taps - 1 - m]))
            terms.append(term)
        return terms

    def process_vector(self, samples_x, samples_y):
        n_taps = self.n_taps
        c = self.cycle
        h_xx, h_xy, h_yy, h_yx = row_taps(self.accumulators, n_taps)
        windows_x = symbol_windows(samples_x, self.history_x, n_taps)
        windows_y = symbol_windows(samples_y, self.history_y, n_taps)
        if n_taps > 2:
            self.history_x = list(samples_x[SAMPLES - (n_taps - 2):])
            self.history_y = list(samples_y[SAMPLES - (n_taps - 2):])

        # Filter, stages 4 to 6
        y_x = [fir(h_xx, h_xy, windows_x[k], windows_y[k]) for k in range(SYMBOLS)]
        y_y = [fir(h_yy, h_yx, windows_y[k], windows_x[k]) for k in range(SYMBOLS)]
        self.outputs.append((c + OUTPUT_CYCLE, y_x, y_y))

        # CMA error and partial gradients, stages 7 to 10
        modulus = self.config_at(c + 7).modulus
        error_shift = self.config_at(c + 9).error_shift
        errors_x = [cma_error(y, modulus, error_shift) for y in y_x]
        errors_y = [cma_error(y, modulus, error_shift) for y in y_y]
        gradients = []
        for row, errors, (windows_co, windows_cr) in ((1, errors_x, (windows_x, windows_y)),
                                                      (2, errors_y, (windows_y, windows_x))):
            for k in range(SYMBOLS):
                gradients.append((row, partial_gradients(errors[k], windows_co[k]),
                                  partial_gradients(errors[k], windows_cr[k])))

        # Gradient tree with the row-2 fold, stages 11 to 13
        totals_xx = []
        totals_xy = []
        for m in range(n_taps):
            terms_xx = []
            terms_xy = []
            for row, g_co, g_cr in gradients:
                if row == 1:
                    terms_xx.append(g_co[m])
                    terms_xy.append(g_cr[m])
                else:
                    terms_xx.append(conj(g_co[n_taps - 1 - m]))
                    terms_xy.append(cneg(conj(g_cr[n_taps - 1 - m])))
            totals_xx.append(csum(terms_xx))
            totals_xy.append(csum(terms_xy))

        # Correlation and penalty, stages 8 to 13
        leak = self.config_at(c + 7).leak
        r = [crnd(rho_d, RHO_FRACTION) for rho_d in self.rho]
        correlations = [cmul(y_x[4], conj(y_y[4 - lag])) for lag in (-1, 0, 1)]
        self.rho = [average_step(rho_d, c_d, leak) for rho_d, c_d in zip(self.rho, correlations)]
        tap = self.penalty_tap
        terms = self.penalty_terms(tap, windows_x, windows_y, y_x, y_y)
        penalty_sum = csum(cmul(r_d, term) for r_d, term in zip(r, terms))
        shift_config = self.config_at(c + 11)
        mu = shift_config.mu_co if tap < n_taps else shift_config.mu_cr
        penalty = (0, 0)
        if shift_config.penalty:
            penalty = penalty_step(penalty_sum, shift_config.error_shift + mu + shift_config.beta)
        self.penalty_tap = (tap + 1) % (2 * n_taps)

        # Gradient valid formed in the tile at stage 8, update at the edge that ends c + 13
        gradient_valid = self.config_at(c + 8).adapt
        self.pending[c + 13] = (gradient_valid, totals_xx + totals_xy, tap, penalty)
        self.trace.append({"cycle": c, "accumulators": list(self.accumulators), "y_x": y_x, "y_y": y_y,
                           "errors": errors_x + errors_y, "gradients": gradients, "totals": totals_xx + totals_xy,
                           "correlations": correlations, "r": r, "rho": list(self.rho), "tap": tap,
                           "penalty_sum": penalty_sum, "penalty": penalty})

    def update_accumulators(self):
        """Writes the action or the update of the cycle, and tells whether a RESTART was applied."""
        c = self.cycle
        pending = self.pending.pop(c, None)
        self.written = False
        if c + 1 in self.actions:
            action = self.actions.pop(c + 1)
            self.apply_action(action)
            self.written = True
            return action[0] == RESTART
        config = self.config_at(c)
        if pending is None or not pending[0] or not config.adapt or self.held:
            return False
        self.written = True
        _, totals, tap, penalty = pending
        mu_config = self.config_at(c - 2)
        for index in range(2 * self.n_taps):
            mu = mu_config.mu_co if index < self.n_taps else mu_config.mu_cr
            step = crnd(totals[index], mu)
            if index == tap:
                step = csub(step, penalty)
            self.accumulators[index] = csat(cadd(self.accumulators[index], step), 16)
        return False

    # Saturation flag and reset

    def count_saturation(self):
        hit = self.written and holds_limit(self.accumulators)
        if hit:
            self.hit_cycles.append(self.cycle)
        if self.held:
            self.held_cycles.append(self.cycle)
        if self.cycle in self.snapshot_cycles:
            self.snapshot_words = list(self.accumulators)
            self.snapshot_flags = self.saturated | hit | self.held << 1
            self.snapshots.append((self.cycle, self.snapshot_words, self.snapshot_flags))
            self.saturated = 0
        elif hit:
            self.saturated = 1
        return hit

    def hold_next(self, hit, restarted):
        c = self.cycle
        armed = self.config_at(c).hold and self.config_at(c + 1).hold
        self.held = bool(armed and (self.held or hit) and not restarted)

    def hold_reset(self):
        c = self.cycle
        if c - 1 not in self.reset_cycles:
            self.change_config(c, CoreConfig())
        self.saturated = 0
        self.written = False
        self.held = False
        self.accumulators = spike(self.n_taps)
        self.history_x = [(0, 0)] * len(self.history_x)
        self.history_y = [(0, 0)] * len(self.history_y)
        self.rho = [(0, 0)] * 3
        self.penalty_tap = 0
        self.pending.clear()
        self.actions.pop(c + 1, None)

    def step(self, valid, samples_x=None, samples_y=None):
        if self.cycle in self.reset_cycles:
            self.hold_reset()
        else:
            hit = self.count_saturation()
            if valid:
                self.process_vector(samples_x, samples_y)
            restarted = self.update_accumulators()
            self.hold_next(hit, restarted)
        self.cycle += 1

    def run(self, stimulus):
        for valid, samples_x, samples_y in stimulus:
            self.step(valid, samples_x, samples_y)
        while (self.pending or any(cycle > self.cycle for cycle in self.actions)
               or any(cycle >= self.cycle for cycle in self.snapshot_cycles | self.reset_cycles)):
            self.step(0)
        return self
