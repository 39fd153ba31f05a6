#!/usr/bin/env python3
"""Gives the registers that a metal-only ECO builds on spares the spares' names in a synthesized netlist."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the synthesized patched RTL")
    parser.add_argument("assignment", help="the assignment that the spare stage wrote")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = {}
    with open(arguments.assignment) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 9:
                print(f"ECO NAMES FAIL unparsed assignment line: {line.strip()}")
                return 1
            if words[8] != "-":
                names[words[8]] = words[2]
    if not names:
        print("ECO NAMES FAIL the assignment names no register of the RTL")
        return 1

    text = open(arguments.netlist).read()
    for register, spare in sorted(names.items()):
        # A register cell is an escaped name with the synthesis tag, then a blank.
        pattern = re.compile(r"\\" + re.escape(register) + r"\$_[A-Z0-9_]+_ ")
        found = pattern.findall(text)
        if len(found) != 1:
            print(f"ECO NAMES FAIL {register} is {len(found)} cells of the netlist, not one")
            return 1
        if re.search(r"[ (]" + re.escape(spare) + r"[ )]", text):
            print(f"ECO NAMES FAIL {spare} is already a name in the netlist")
            return 1
        text = pattern.sub(spare + " ", text)
        print(f"ECO NAMES {register} is {spare}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
