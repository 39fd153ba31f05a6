import argparse
import math
import random
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_cases import ADAPT, PENALTY, all_valid, constant_vector, dual_polarization, jones, step_register
from satinwood_model import (CTRL, MODULUS, ERROR_SHIFT, STEP, Core, CoreConfig, crnd, penalty_step, read_n_taps,
                             tap_in_use)

LEVELS = (6, 8, 12, 16, 24, 32, 64, 127)
ADAPTING_LEVELS = (6, 8, 12, 16, 24)
BETAS = range(12)
MU = 4
LEAK = 4
THETA = math.radians(25)
PHI = math.radians(40)

# At this rotation the received samples, noise included, peak at about 1.75 times the source amplitude,
# so 17 keeps them clear of the 6-bit range's clamps
INPUT_LIMIT = 17

# Four taps of 127/128 on samples of 31 give at most 123, so the top level is measured there
TOP_LEVEL = 123


def error_shift(level):
    # E grows as the cube of the level, and this shift gives the cases' 2 at 6 and 6 at 16
    return max(0, round(3 * math.log2(level) - 5.75))


def update_means(trace, n_taps):
    """Mean |CMA update| of the penalty tap, mean |p| and the ratio over the 2N vectors, from a trace."""
    cma = sum(math.hypot(*crnd(t["totals"][t["tap"]], MU)) for t in trace) / len(trace)
    penalty = sum(math.hypot(*t["penalty"]) for t in trace) / len(trace)
    return cma, penalty, penalty / (2 * n_taps * cma) if cma else float("nan")


def operating_figures(trace, modulus):
    outputs = [y for t in trace for y in t["y_x"] + t["y_y"]]
    errors = [part for t in trace for e in t["errors"] for part in e]
    return {"amplitude": sum(abs(part) for y in outputs for part in y) / (2 * len(outputs)),
            "modulus_error": sum(abs(y[0] ** 2 + y[1] ** 2 - modulus) for y in outputs) / len(outputs) / modulus,
            "output_saturated": sum(abs(part) == 127 for y in outputs for part in y) / (2 * len(outputs)),
            "error_saturated": sum(abs(e) == 127 for e in errors) / len(errors),
            "error_zero": sum(e == 0 for e in errors) / len(errors),
            "rho": sum(math.hypot(*t["r"][1]) for t in trace) / len(trace)}


# ADAPTING ON THE WORKLOAD'S STIMULUS

def adapting_run(level, beta, vectors, n_taps):
    """CMA from the reset spike, means over the second half. beta None runs with PENALTY clear."""
    amplitude = min(level, INPUT_LIMIT)
    modulus = 2 * level * level
    rng = random.Random(101)
    stimulus = dual_polarization(rng, vectors, amplitude, amplitude, THETA, PHI, amplitude / 16)
    peak = max(abs(part) for vector in stimulus for samples in vector for sample in samples for part in sample)
    if peak > 30:
        raise ValueError(f"level {level}: a sample of {peak} may be clipped")
    registers = {CTRL: ADAPT if beta is None else ADAPT | PENALTY, MODULUS: modulus,
                 ERROR_SHIFT: error_shift(level), STEP: step_register(MU, MU, beta or 0, LEAK)}
    core = Core(n_taps, CoreConfig(registers)).run(all_valid(stimulus))
    trace = core.trace[vectors // 2:]
    cma, penalty, ratio = update_means(trace, n_taps)
    largest_tap = max(abs(part) for tap in map(tap_in_use, core.accumulators) for part in tap)
    return {"level": level, "beta": beta, "cma": cma, "penalty": penalty, "ratio": ratio,
            "largest_tap": largest_tap, **operating_figures(trace, modulus)}


# HAND-SET OPERATING POINT

def flat_stimulus(rng, vectors, amplitude, theta, noise):
    """One QPSK symbol per polarization held over each vector, rotated, with noise, and the clamped share."""
    matrix = jones(theta, PHI)
    stimulus = []
    clamped = 0
    for _ in range(vectors):
        sx = amplitude * complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
        sy = amplitude * complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
        received = [matrix[0][0] * sx + matrix[0][1] * sy, matrix[1][0] * sx + matrix[1][1] * sy]
        received = [r + complex(rng.gauss(0, noise), rng.gauss(0, noise)) for r in received]
        parts = [round(part) for r in received for part in (r.real, r.imag)]
        clamped += sum(not -32 <= part <= 31 for part in parts)
        parts = [max(-32, min(31, part)) for part in parts]
        stimulus.append(constant_vector((parts[0], parts[1]), (parts[2], parts[3])))
    return stimulus, clamped / (4 * vectors)


def fixed_run(level, theta, vectors, n_taps):
    """Taps written to undo the rotation at the level's gain, ADAPT clear, every BETA from one run."""
    if level == 127:
        amplitude, gain, level = 31, 4 * 127 / 128, TOP_LEVEL
    else:
        amplitude = min(level, INPUT_LIMIT if theta else 24)
        gain = level / amplitude
    matrix = jones(theta, PHI)
    taps = [complex(gain * matrix[0][0]).conjugate() / n_taps, complex(gain * matrix[1][0]).conjugate() / n_taps]
    accumulators = []
    for tap in taps:
        parts = (round(128 * tap.real), round(128 * tap.imag))
        if max(abs(part) for part in parts) > 127:
            raise ValueError(f"level {level}: a tap of {parts} is out of range")
        accumulators += [(parts[0] * 256, parts[1] * 256)] * n_taps

    rng = random.Random(101)
    stimulus, clamped = flat_stimulus(rng, vectors, amplitude, theta, amplitude / 16)
    modulus = 2 * level * level
    registers = {CTRL: PENALTY, MODULUS: modulus, ERROR_SHIFT: error_shift(level),
                 STEP: step_register(MU, MU, 0, LEAK)}
    core = Core(n_taps, CoreConfig(registers), accumulators).run(all_valid(stimulus))
    assert core.accumulators == accumulators, "the taps moved"
    trace = core.trace[vectors // 2:]

    rows = []
    for beta in BETAS:
        shift = error_shift(level) + MU + beta
        stepped = [{**t, "penalty": penalty_step(t["penalty_sum"], shift)} for t in trace]
        if beta == 0:
            assert all(s["penalty"] == t["penalty"] for s, t in zip(stepped, trace))
        cma, penalty, ratio = update_means(stepped, n_taps)
        rows.append({"level": level, "beta": beta, "cma": cma, "penalty": penalty, "ratio": ratio})

    # The specification's form, (8 / N) E|P| / E|y d conj(x)|, before p and the CMA update are rounded. The
    # tile's product is taken from the tree sum as 2^(ERROR_SHIFT + 1) |G|.
    sum_p = sum(math.hypot(*t["penalty_sum"]) for t in trace)
    sum_g = sum(math.hypot(*t["totals"][t["tap"]]) for t in trace)
    unrounded = 4 / n_taps * sum_p / (2 ** error_shift(level) * sum_g)
    figures = operating_figures(trace, modulus)
    return {"level": level, "theta": theta, "amplitude_in": amplitude, "gain": gain, "taps": accumulators,
            "clamped": clamped, "unrounded": unrounded, "rows": rows, **figures}


# REPORT

def print_ratios(title, columns, ratios):
    print(f"\n{title}")
    print("  BETA " + "".join(f"{column:>9}" for column in columns))
    for beta in BETAS:
        print(f"  {beta:>4} " + "".join(f"{ratios[column][beta]:>9.4f}" for column in columns))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=int, default=3000)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    n_taps = read_n_taps()

    adapting = [(level, beta) for level in ADAPTING_LEVELS for beta in [None, *BETAS]]
    adapting += [(level, None) for level in LEVELS if level not in ADAPTING_LEVELS]
    fixed = [(level, theta) for theta in (THETA, 0.0) for level in LEVELS if theta == 0.0 or level != 127]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        adapting_futures = [pool.submit(adapting_run, level, beta, args.vectors, n_taps)
                            for level, beta in adapting]
        fixed_futures = [pool.submit(fixed_run, level, theta, args.vectors, n_taps) for level, theta in fixed]
        adapting_results = [future.result() for future in adapting_futures]
        fixed_results = [future.result() for future in fixed_futures]

    print(f"N_TAPS {n_taps}, {args.vectors} vectors, means over the last {args.vectors - args.vectors // 2}, "
          f"MU_CO = MU_CR = {MU}, LEAK {LEAK}")

    print("\nAdapting from the reset spike on the workload's stimulus, ADAPT and PENALTY set")
    print(f"  {'level':>5} {'BETA':>4} {'|CMA|':>8} {'|p|':>9} {'ratio':>8} {'|y|':>6} {'R err':>6} "
          f"{'e sat':>6} {'e zero':>6} {'|r_0|':>7} {'max tap':>7}")
    for r in adapting_results:
        beta = "off" if r["beta"] is None else r["beta"]
        print(f"  {r['level']:>5} {beta:>4} {r['cma']:>8.2f} {r['penalty']:>9.2f} {r['ratio']:>8.4f} "
              f"{r['amplitude']:>6.1f} {r['modulus_error']:>6.1%} {r['error_saturated']:>6.1%} "
              f"{r['error_zero']:>6.1%} {r['rho']:>7.1f} {r['largest_tap']:>7}")
    ratios = {level: {r["beta"]: r["ratio"] for r in adapting_results
                      if r["level"] == level and r["beta"] is not None} for level in ADAPTING_LEVELS}
    print_ratios("Ratio over the 2N vectors, adapting", ADAPTING_LEVELS, ratios)

    for theta in (THETA, 0.0):
        results = [r for r in fixed_results if r["theta"] == theta]
        print(f"\nTaps set by hand, constant vectors rotated by {math.degrees(theta):.0f} degrees, ADAPT clear")
        print(f"  {'level':>5} {'input':>5} {'gain':>5} {'h_xx':>10} {'h_xy':>10} {'clamped':>7} {'|y|':>6} "
              f"{'y sat':>6} {'R err':>6} {'e sat':>6} {'e zero':>6} {'|r_0|':>7} {'|CMA|':>7} {'|p|':>8} "
              f"{'ratio':>7} {'unrounded':>9}")
        for r in results:
            row = r["rows"][0]
            h_xx = (r["taps"][0][0] >> 8, r["taps"][0][1] >> 8)
            h_xy = (r["taps"][n_taps][0] >> 8, r["taps"][n_taps][1] >> 8)
            print(f"  {r['level']:>5} {r['amplitude_in']:>5} {r['gain']:>5.2f} {str(h_xx):>10} {str(h_xy):>10} "
                  f"{r['clamped']:>7.1%} {r['amplitude']:>6.1f} {r['output_saturated']:>6.1%} "
                  f"{r['modulus_error']:>6.1%} "
                  f"{r['error_saturated']:>6.1%} {r['error_zero']:>6.1%} {r['rho']:>7.1f} {row['cma']:>7.2f} "
                  f"{row['penalty']:>8.2f} {row['ratio']:>7.3f} {r['unrounded']:>9.3f}")
        levels = [r["level"] for r in results]
        ratios = {r["level"]: [row["ratio"] for row in r["rows"]] for r in results}
        title = f"Ratio over the 2N vectors, taps set by hand, {math.degrees(theta):.0f} degrees"
        print_ratios(title, levels, ratios)


if __name__ == "__main__":
    main()
