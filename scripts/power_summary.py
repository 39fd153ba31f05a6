"""Check a power session's annotation and write its figures and per-instance table."""

import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
GROUP_ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
# The report rounds each figure to three places, so the instances' sum may differ by this share.
SUM_TOLERANCE = 0.01


def fail(message):
    sys.exit(f"power: FAIL, {message}")


def read_annotation(path):
    counts = {}
    for line in path.read_text().splitlines():
        if line.startswith("Unannotated pins:") or line.startswith("Annotated pins:"):
            break
        if not line.strip():
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+)", line.strip())
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        fail(f"{path}: no count of unannotated pins")
    return counts


def read_groups(path):
    groups = {}
    for line in path.read_text().splitlines():
        match = GROUP_ROW.match(line.strip())
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path}: no row for {', '.join(missing)}")
    return groups


def read_window(path):
    header = path.read_text(errors="replace")[:2000]
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", header)
    if not duration or not timescale:
        fail(f"{path}: no DURATION or TIMESCALE in the header")
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
    return int(duration.group(1)) * int(timescale.group(1)) * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="the power session's output folder")
    parser.add_argument("--activity", type=Path, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of hardened blocks")
    parser.add_argument("--min-annotated", type=float, required=True, help="percent of pins")
    arguments = parser.parse_args()
    folder = arguments.folder

    # ANNOTATION
    counts = read_annotation(folder / "annotation.txt")
    pins = sum(counts.values())
    annotated = pins - counts["unannotated"]
    if pins == 0:
        fail("the session counted no pins")
    share = 100.0 * annotated / pins

    # GROUPS
    groups = read_groups(folder / "power.rpt")

    # INSTANCES
    masters = {}
    for line in (folder / "masters.txt").read_text().splitlines():
        name, master = line.rsplit(" ", 1)
        masters[name.replace("\\", "")] = master
    rows = []
    for entry in json.loads((folder / "instances.json").read_text()):
        name = entry["name"].replace("\\", "")
        if name not in masters:
            fail(f"instance {name} of the power report is not in the layout")
        rows.append((name, masters[name], entry["internal"], entry["switching"], entry["leakage"], entry["total"]))
    if len(rows) != len(masters):
        fail(f"the power report gives {len(rows)} instances, the layout holds {len(masters)}")
    rows.sort()
    with open(folder / "instances.tsv", "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for row in rows:
            table.write("\t".join([row[0], row[1]] + [repr(value) for value in row[2:]]) + "\n")

    design_total = sum(row[5] for row in rows)
    reported_total = groups["Total"][3]
    if abs(design_total - reported_total) > SUM_TOLERANCE * reported_total:
        fail(f"the instances add up to {design_total * 1e3:.3f} mW, the report gives {reported_total * 1e3:.3f} mW")

    # OWN CELLS
    own = [0.0, 0.0, 0.0, 0.0]
    blocks = [0, 0.0]
    for row in rows:
        if row[1] in arguments.blocks:
            blocks[0] += 1
            blocks[1] += row[5]
        else:
            own = [total + value for total, value in zip(own, row[2:])]

    window = read_window(arguments.activity)
    lines = [
        f"{arguments.title}: {own[3] * 1e3:.3f} mW, internal {own[0] * 1e3:.3f}, switching {own[1] * 1e3:.3f}, "
        f"leakage {own[2] * 1e3:.3f}",
        f"groups in mW: sequential {groups['Sequential'][3] * 1e3:.3f}, combinational "
        f"{groups['Combinational'][3] * 1e3:.3f}, clock {groups['Clock'][3] * 1e3:.3f}",
        f"activity: {annotated} of {pins} pins annotated ({share:.1f}%, at least {arguments.min_annotated:g}%), "
        f"run of {window:.3f} ns",
    ]
    if blocks[0]:
        lines.insert(1, f"left out: {blocks[0]} hardened blocks, {blocks[1] * 1e3:.3f} mW on the nets that they drive")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if share < arguments.min_annotated:
        fail(f"{share:.1f}% of the pins annotated, at least {arguments.min_annotated:g}% needed")


if __name__ == "__main__":
    main()
