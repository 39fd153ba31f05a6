#!/usr/bin/env python3
"""Checks that a metal-only ECO's sign-off configuration names the spares that its assignment used."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the ECO's sign-off configuration")
    parser.add_argument("assignment", help="the assignment that the spare stage wrote")
    arguments = parser.parse_args()

    registers = {}
    cells = {}
    with open(arguments.assignment) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 9:
                print(f"ECO CONFIG FAIL unparsed assignment line: {line.strip()}")
                return 1
            cells[words[2]] = words[0]
            if words[7] != "-":
                registers[words[2]] = words[0]
    if not registers:
        print("ECO CONFIG FAIL the assignment places no flip-flop")
        return 1

    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    problems = []
    excepted = set(config.get("frozen", {}).get("except", []))
    for spare, name in sorted(registers.items()):
        if spare not in excepted:
            problems.append(f"{spare} holds the ECO's flip-flop {name} but is not under [frozen] except")
    for spare in sorted(excepted - set(registers)):
        problems.append(f"[frozen] except names {spare}, which holds none of the ECO's flip-flops")
    for crossing in config.get("crossing", []):
        for side in ("from", "to"):
            for name in crossing.get(side, []):
                if name.startswith("spare_") and name not in registers:
                    problems.append(f"a crossing's {side} names {name}, which holds none of the ECO's flip-flops")
    crossing_spares = {name for crossing in config.get("crossing", []) for side in ("from", "to")
                       for name in crossing.get(side, [])}
    for spare, name in sorted(registers.items()):
        if spare in crossing_spares:
            print(f"ECO CONFIG {name} on {spare} is listed under a crossing")
    for problem in problems:
        print(f"ECO CONFIG FAIL {problem}")
    if problems:
        return 1
    print(f"ECO CONFIG PASS {len(registers)} flip-flops on spares, all under [frozen] except")
    return 0


if __name__ == "__main__":
    sys.exit(main())
