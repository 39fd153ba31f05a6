#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: drop_ports.py NETLIST OUT PORT...")
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(text):
            print(f"drop_ports: no output {port} in {source}")
            return 1
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)

        # The port leaves the module's port list, wherever it stands in it.
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            print(f"drop_ports: {port} is not in the port list of {source}")
            return 1
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
