"""Exit 0 only if a bench log ends in BENCH PASS and holds no failure."""

import re
import sys

FAILURE = re.compile(r"BENCH FAIL|\$error|Assertion failed|%Error|%Fatal|ERROR:")
# The two-state simulator reports where $finish was called, after the bench's last line.
FINISH = re.compile(r"^- \S+:\d+: Verilog \$finish$")


def main():
    with open(sys.argv[1], errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip() and not FINISH.match(line.strip())]
    failures = [line for line in lines if FAILURE.search(line)]
    if failures:
        sys.exit(f"FAIL {sys.argv[1]}: {failures[0]}")
    if not lines or lines[-1] != "BENCH PASS":
        sys.exit(f"FAIL {sys.argv[1]}: the last line is not BENCH PASS")
    print(f"PASS {sys.argv[1]}")


if __name__ == "__main__":
    main()
