#!/usr/bin/env python3
"""Prints the except list of the ECO's [frozen] table from the ECO stage's lists of removed cells and new flops.

Usage: eco/frozen_except.py build/eco/pnr/removed_cells.txt build/eco/pnr/new_flop_branches.txt
"""
import sys


def names(path):
    found = []
    for line in open(path):
        if line.strip():
            found.append(line.split()[0].replace("\\[", "[").replace("\\]", "]"))
    return found


removed, flops = names(sys.argv[1]), names(sys.argv[2])
print("# written by eco/frozen_except.py: %d start cells that the patch removes, %d new flops on the clock tree"
      % (len(removed), len(flops)))
print("except = [")
for name in removed + flops:
    print('  "%s",' % name)
print("]")
