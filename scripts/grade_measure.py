#!/usr/bin/env python3
"""Sum a placed stage's setup timing by unit and part its worst paths.

Reads the two reports that flow/grade_measure.tcl writes for a stage:
STAGE.endpoints (every endpoint with its setup slack, in the timer's 'end'
format) and STAGE.worst (the twenty worst paths in full, with input pins).
Prints, as reStructuredText:
- per unit (the first part of the endpoint's instance name, or 'ports' for
  an output port): endpoints, failing endpoints, worst slack and total
  negative slack;
- each of the twenty worst paths with its slack and its parts: cell delay
  (output pins, clock-to-output included), wire delay (input pins), and the
  clock part (launch clock arrival, less capture arrival, plus uncertainty and
  the capture register's setup or the port's output delay).
Fails on a report it can't read whole.
"""
import argparse
import re
import sys

END_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$")
PIN_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?: \((\S+)\))?\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(\S.*)$")
SKIPPED = ("max_delay", "Group", "Endpoint", "---", "Required")


def unit_of(endpoint):
    if "/" not in endpoint:
        return "ports"
    instance = endpoint.rsplit("/", 1)[0]
    if "." not in instance.split("/")[0]:
        return "level's own registers" if "/" not in instance else instance.split("/")[0]
    return instance.split(".", 1)[0]


def read_endpoints(path):
    rows = []
    headers = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith(SKIPPED):
                headers += text.startswith("Endpoint")
                continue
            match = END_LINE.match(text)
            if not match:
                raise SystemExit(f"FAIL {path}: unparsed line: {text!r}")
            rows.append((match.group(1), float(match.group(4))))
    if not headers or not rows:
        raise SystemExit(f"FAIL {path}: no endpoints")
    return rows


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_paths(path):
    """Each path's data arrival parted: a pin line on the same instance as the
    line before is a cell arc, on another instance a wire. The launch clock's
    arrival is what precedes the startpoint; the capture side gives its clock
    arrival, the uncertainty and the setup time or output delay."""
    paths = []
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("Startpoint:"):
                current = {"start": text.split()[1], "cell": 0.0, "wire": 0.0, "launch": 0.0,
                           "capture": 0.0, "uncertainty": 0.0, "check": 0.0, "pins": 0,
                           "section": "launch", "previous": None}
                paths.append(current)
                continue
            if current is None:
                continue
            if text.startswith("Endpoint:"):
                current["end"] = text.split()[1]
                continue
            if text.strip().endswith("data arrival time") and current["section"] in ("launch", "data"):
                if current["section"] != "data":
                    raise SystemExit(f"FAIL {path}: no data path from {current['start']}")
                current["section"] = "capture"
                continue
            if re.match(r"^\s*-?[\d.]+\s+slack", text):
                current["slack"] = float(text.split()[0])
                current["section"] = "done"
                continue
            section = current["section"]
            pin = PIN_LINE.match(text)
            value = VALUE_LINE.match(text)
            if section == "launch":
                if pin:
                    current["section"] = "data"
                    current["previous"] = instance_of(pin.group(4))
                    if "/" not in pin.group(4):
                        # an input port: its external delay counts with the clock
                        current["launch"] += float(pin.group(1))
                elif value and "clock network delay" in value.group(3):
                    current["launch"] += float(value.group(1))
                elif value and "input external delay" in value.group(3):
                    current["launch"] += float(value.group(1))
                continue
            if section == "data":
                if not pin:
                    continue
                delay = float(pin.group(1))
                instance = instance_of(pin.group(4))
                current["cell" if instance == current["previous"] else "wire"] += delay
                current["previous"] = instance
                current["pins"] += 1
                continue
            if section == "capture" and value:
                description = value.group(3)
                delay = float(value.group(1))
                if "clock network delay" in description or "clock reconvergence pessimism" in description:
                    current["capture"] += delay
                elif "clock uncertainty" in description:
                    current["uncertainty"] -= delay
                elif "library setup time" in description or "output external delay" in description:
                    current["check"] -= delay
    if not paths:
        raise SystemExit(f"FAIL {path}: no paths")
    for entry in paths:
        if "slack" not in entry or "end" not in entry:
            raise SystemExit(f"FAIL {path}: a path without slack or endpoint from {entry['start']}")
        arrival = entry["launch"] + entry["cell"] + entry["wire"]
        entry["arrival"] = arrival
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stage", help="the stage's path without suffix, as STAGE_OUT gave it")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    endpoints = read_endpoints(args.stage + ".endpoints")
    paths = read_paths(args.stage + ".worst")
    units = {}
    for endpoint, slack in endpoints:
        entry = units.setdefault(unit_of(endpoint), [0, 0, None, 0.0])
        entry[0] += 1
        if slack < 0:
            entry[1] += 1
            entry[3] += slack
        entry[2] = slack if entry[2] is None else min(entry[2], slack)
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Endpoints by unit ({len(endpoints)} endpoints; setup at SS, ideal clocks, in ps)")
    print()
    print(f"{'unit':32} {'endpoints':>9} {'failing':>8} {'worst':>8} {'TNS':>10}")
    for unit, (count, failing, worst, tns) in sorted(units.items(), key=lambda item: item[1][2]):
        print(f"{unit:32} {count:9d} {failing:8d} {worst:8.1f} {tns:10.1f}")
    print()
    print("Twenty worst paths (ps): slack, cell and wire delay of the data path, clock part")
    print("(launch arrival less capture arrival, plus uncertainty and setup or output delay)")
    print()
    print(f"{'slack':>7} {'cell':>6} {'wire':>6} {'clock':>6} {'pins':>4}  start -> end")
    for entry in sorted(paths, key=lambda item: item["slack"])[:20]:
        clock = entry["launch"] - entry["capture"] + entry["uncertainty"] + entry["check"]
        print(f"{entry['slack']:7.1f} {entry['cell']:6.1f} {entry['wire']:6.1f} {clock:6.1f} "
              f"{entry['pins']:4d}  {entry['start']} -> {entry['end']}")


if __name__ == "__main__":
    sys.exit(main())
