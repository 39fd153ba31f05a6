import argparse
import math
import random
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_cases import ADAPT, PENALTY, all_valid, dual_polarization, step_register
from satinwood_model import CTRL, MODULUS, ERROR_SHIFT, STEP, Core, CoreConfig, cmul, conj, crnd, read_n_taps

LEVELS = (6, 8, 12, 16, 24, 32, 64, 127)
BETAS = range(12)
MU = 4
LEAK = 4

# At this rotation the received samples, noise included, peak at about 1.75 times the source amplitude,
# so 17 keeps them clear of the 6-bit range's clamps
INPUT_LIMIT = 17


def setup(level):
    # E grows as the cube of the level, and this shift gives the cases' 2 at 6 and 6 at 16
    amplitude = min(level, INPUT_LIMIT)
    error_shift = max(0, round(3 * math.log2(level) - 5.75))
    return amplitude, 2 * level * level, error_shift


def stimulus(level, vectors):
    amplitude = setup(level)[0]
    rng = random.Random(101)
    return dual_polarization(rng, vectors, amplitude, amplitude, math.radians(25), math.radians(40), amplitude / 16)


def measure(level, beta, vectors, n_taps):
    """Means over the second half of the run. beta None runs with PENALTY clear."""
    _, modulus, error_shift = setup(level)
    ctrl = ADAPT if beta is None else ADAPT | PENALTY
    registers = {CTRL: ctrl, MODULUS: modulus, ERROR_SHIFT: error_shift,
                 STEP: step_register(MU, MU, 0 if beta is None else beta, LEAK)}
    vectors_in = stimulus(level, vectors)
    peak = max(abs(part) for samples_x, samples_y in vectors_in for sample in samples_x + samples_y for part in sample)
    if peak > 30:
        raise ValueError(f"level {level}: a sample of {peak} may be clipped")
    core = Core(n_taps, CoreConfig(registers)).run(all_valid(vectors_in))
    trace = core.trace[vectors // 2:]

    cma = sum(math.hypot(*crnd(t["totals"][t["tap"]], MU)) for t in trace) / len(trace)
    penalty = sum(math.hypot(*t["penalty"]) for t in trace) / len(trace)
    rho = sum(math.hypot(*t["rho"][1]) for t in trace) / len(trace)

    # c_0 averaged over the whole window, against the leaky average's rho_0
    products = [cmul(t["y_x"][4], conj(t["y_y"][4])) for t in trace]
    correlation = math.hypot(sum(c[0] for c in products), sum(c[1] for c in products)) / len(trace)
    outputs = [y for t in trace for y in t["y_x"] + t["y_y"]]
    amplitude = sum(abs(part) for y in outputs for part in y) / (2 * len(outputs))
    modulus_error = sum(abs(y[0] ** 2 + y[1] ** 2 - modulus) for y in outputs) / len(outputs) / modulus
    errors = [part for t in trace for e in t["errors"] for part in e]
    saturated = sum(abs(e) == 127 for e in errors) / len(errors)
    zero = sum(e == 0 for e in errors) / len(errors)
    return {"level": level, "beta": beta, "peak": peak, "cma": cma, "penalty": penalty, "rho": rho,
            "correlation": correlation, "amplitude": amplitude, "modulus_error": modulus_error,
            "saturated": saturated, "zero": zero}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=int, default=3000)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--levels", type=int, nargs="*", default=list(LEVELS))
    args = parser.parse_args()
    n_taps = read_n_taps()

    runs = [(level, beta) for level in args.levels for beta in [None, *BETAS]]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(measure, *zip(*runs), [args.vectors] * len(runs), [n_taps] * len(runs)))

    print(f"N_TAPS {n_taps}, {args.vectors} vectors, means over the last {args.vectors - args.vectors // 2}, "
          f"MU_CO = MU_CR = {MU}, LEAK {LEAK}")
    for level in args.levels:
        rows = [r for r in results if r["level"] == level]
        off = rows[0]
        amplitude, modulus, error_shift = setup(level)
        print(f"\nlevel {level}: input amplitude {amplitude} (peak sample {off['peak']}), R {modulus}, "
              f"ERROR_SHIFT {error_shift}")
        print(f"  {'BETA':>4} {'|CMA|':>8} {'|p|':>8} {'ratio':>8} {'|rho_0|':>8} {'|mean c|':>8} {'|y|':>6} "
              f"{'R err':>6} {'e sat':>6} {'e zero':>6}")
        for r in rows:
            beta = "off" if r["beta"] is None else r["beta"]
            ratio = r["penalty"] / r["cma"] if r["cma"] else float("nan")
            print(f"  {beta:>4} {r['cma']:>8.2f} {r['penalty']:>8.2f} {ratio:>8.3f} {r['rho']:>8.1f} "
                  f"{r['correlation']:>8.1f} {r['amplitude']:>6.1f} {r['modulus_error']:>6.0%} "
                  f"{r['saturated']:>6.1%} {r['zero']:>6.1%}")


if __name__ == "__main__":
    main()
