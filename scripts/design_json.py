"""Print one field of a design description, for the Makefile."""

import json
import sys


def runs(bench):
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words) or "default"
        yield f"{name}\t{plusargs}"


def main():
    path, field = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if field == "files":
        lines = design["files"]
    elif field == "inc":
        lines = design.get("inc") or []
    elif field == "bench-top":
        lines = [bench["top"]]
    elif field == "bench-files":
        lines = design["files"] + bench["files"]
    elif field == "bench-inc":
        lines = (design.get("inc") or []) + (bench.get("inc") or [])
    elif field == "timescale":
        lines = [bench["timescale"]] if bench.get("timescale") else []
    elif field == "period":
        lines = [str(design["clocks"][0]["period_ns"])]
    elif field == "runs":
        lines = list(runs(bench))
    else:
        sys.exit(f"design_json: unknown field {field}")
    if not lines:
        sys.exit(f"design_json: {path} gives no {field}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
