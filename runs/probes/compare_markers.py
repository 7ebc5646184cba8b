#!/usr/bin/env python3
"""Probe, not a sign-off check: sets the markers of a router report beside those of a fresh check of the saved
database (router_markers.tcl) and counts the router's markers that the fresh check finds again on the same layer
within 0.5 um. Exits 1 on a report that it cannot read."""
import re
import sys
from collections import Counter


def parse(path):
    markers = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("violation type:"):
                current = {"type": line.split(":", 1)[1].strip()}
            elif line.strip().startswith("srcs:"):
                current["srcs"] = line.split(":", 1)[1].strip()
            elif line.strip().startswith("bbox"):
                values = re.findall(r"-?\d+\.\d+", line.split("=", 1)[1])
                layer = re.search(r"on Layer (\S+)", line)
                if current is None or len(values) != 4 or layer is None:
                    sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
                current["box"] = tuple(map(float, values))
                current["layer"] = layer.group(1)
                markers.append(current)
                current = None
            elif line.strip():
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    return markers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_markers.py ROUTER_REPORT FRESH_REPORT")
    router, fresh = parse(sys.argv[1]), parse(sys.argv[2])

    def near(a, b):
        return a["layer"] == b["layer"] and abs(a["box"][0] - b["box"][0]) < 0.5 and abs(a["box"][1] - b["box"][1]) < 0.5

    again = [a for a in router if any(near(a, b) for b in fresh)]
    print(f"router report: {len(router)} markers {dict(Counter(m['type'] for m in router))}")
    print(f"fresh check:   {len(fresh)} markers {dict(Counter(m['type'] for m in fresh))}")
    print(f"router markers found again by the fresh check: {len(again)}")
    for marker in again:
        print(f"  {marker['type']} {marker['srcs']} {marker['box']} {marker['layer']}")


if __name__ == "__main__":
    main()
