#!/usr/bin/env python3
"""Finds the changed and new sinks of the patched netlist and writes their fan-in cones as a patch for the database.

A sink is a flop's D or clock pin, an input of a clock gate or a memory, or an output port. Sinks of the two
netlists are matched by cell and pin name, and a sink whose logic gives other values on random words at the
leaves (flop outputs, memory outputs, clock gates and ports, matched by name), or that reads a new flop, is
changed. The screen is by simulation and support only, so the sign-off's equivalence check on the patched database
is the proof.
"""
import argparse
import glob
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Cones, Netlist, Simulator, cell_functions, kit_lefs, pin_directions  # noqa: E402

ROUNDS = 16


def anonymous_map(old, new):
    """flops that synthesis left unnamed, matched by their clock net"""
    def unnamed(netlist):
        found = {}
        for flop in netlist.flops:
            if flop.startswith("_"):
                clock = netlist.cells[flop]["pins"]["CLK"][0]
                if clock in found:
                    sys.exit("cones: two unnamed flops on clock %s" % clock)
                found[clock] = flop
        return found
    old_unnamed, new_unnamed = unnamed(old), unnamed(new)
    if set(old_unnamed) != set(new_unnamed):
        sys.exit("cones: unnamed flops differ in their clocks")
    return {old_unnamed[clock]: new_unnamed[clock] for clock in old_unnamed}


def sinks(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        for pin, bits in cell["pins"].items():
            if pin in cell["out"] or (kind == "flop" and pin in ("SE", "SI")):
                continue
            for position, bit in enumerate(bits):
                found[(name, pin, position)] = bit
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        width = netlist.widths.get(port)
        bits = [port] if width is None else ["%s[%d]" % (port, index)
                                             for index in range(min(width), max(width) + 1)]
        for bit in bits:
            found[("port", bit, 0)] = bit
    return found


def database_name(name):
    """instance names as the database holds them, with escaped brackets"""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_reference(reference):
    if "net" in reference:
        return "{net {%s}}" % reference["net"]
    if "instance" in reference:
        return "{pin {%s} {%s}}" % (database_name(reference["instance"]), reference["pin"])
    if "port" in reference:
        return "{port {%s}}" % reference["port"]
    return "{constant %d}" % reference["constant"]


def write_tcl(patch, path):
    with open(path, "w") as stream:
        stream.write("# written by eco/cones.py\n")
        stream.write("set patch_cells {\n")
        for cell in patch["cells"]:
            pins = " ".join("{%s %s}" % (pin, tcl_reference(reference)) for pin, reference in cell["pins"].items())
            stream.write("  {{%s} %s {%s}}\n" % (cell["name"], cell["master"], pins))
        stream.write("}\nset patch_flops {\n")
        for flop in patch["flops"]:
            pins = " ".join("{%s %s}" % (pin, tcl_reference(reference)) for pin, reference in flop["pins"].items())
            stream.write("  {{%s} %s {%s}}\n" % (database_name(flop["name"]), flop["master"], pins))
        stream.write("}\nset patch_sinks {\n")
        for sink in patch["sinks"]:
            target = ("{pin {%s} {%s}}" % (database_name(sink["instance"]), sink["pin"]) if "instance" in sink
                      else "{port {%s}}" % sink["port"])
            stream.write("  {%s %s}\n" % (target, tcl_reference(sink["source"])))
        stream.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = pin_directions(kit_lefs(arguments.lib_dir, os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    liberty = sorted(glob.glob(os.path.join(arguments.lib_dir, "*_SS_*.lib*")))
    if not liberty:
        sys.exit("cones: no SS Liberty under %s" % arguments.lib_dir)
    functions = cell_functions(liberty)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    rename = anonymous_map(old, new)
    back = {value: key for key, value in rename.items()}
    old_cones, new_cones = Cones(old), Cones(new)

    old_sinks = sinks(old)
    new_sinks = sinks(new)
    for (name, pin, position) in list(new_sinks):
        if name in back:
            new_sinks[(back[name], pin, position)] = new_sinks.pop((name, pin, position))
    removed = sorted({key[0] for key in old_sinks if key not in new_sinks})
    added = sorted({key for key in new_sinks if key not in old_sinks})
    common = [key for key in new_sinks if key in old_sinks]

    changed = set()
    old_simulators = [Simulator(old, old_cones, functions, seed) for seed in range(ROUNDS)]
    new_simulators = [Simulator(new, new_cones, functions, seed, rename) for seed in range(ROUNDS)]
    for old_simulator, new_simulator in zip(old_simulators, new_simulators):
        for key in common:
            if key in changed:
                continue
            if old_simulator.value(old_sinks[key]) != new_simulator.value(new_sinks[key]):
                changed.add(key)
    # a sink that reads a new flop is changed, whatever the random words gave
    new_flops = {key[0] for key in added if key[0] != "port" and new.kind(key[0]) == "flop"}
    for key in common:
        leaves = new_cones.leaves(new_sinks[key])
        if any(leaf.startswith("flop:") and leaf[5:].split("/")[0] in new_flops for leaf in leaves):
            changed.add(key)
    changed = sorted(changed)
    if removed:
        sys.exit("cones: sinks of the frozen netlist are gone from the patched one: %s" % ", ".join(removed[:10]))

    # cones of the changed and new sinks in the patched netlist
    patched = [key for key in changed + added]
    cells = new_cones.cone([new_sinks[key] for key in patched])
    flops = sorted({key[0] for key in added if key[0] != "port" and new.kind(key[0]) == "flop"})
    macros_or_gates = sorted({key[0] for key in added if key[0] != "port" and new.kind(key[0]) != "flop"})
    if macros_or_gates:
        sys.exit("cones: the patch adds clock gates or memories, which this stage does not place: %s"
                 % ", ".join(macros_or_gates))

    # nets: a leaf of the frozen database, or a net of its own
    def reference(bit):
        leaf = new_cones.leaf(bit)
        if leaf is None:
            return {"net": bit}
        kind, _, rest = leaf.partition(":")
        if kind == "flop" and rest.split("/")[0] in flops:
            return {"net": bit}
        if kind in ("flop", "gate", "macro"):
            instance, _, pin = rest.rpartition("/")
            pin_name, _, position = pin.rstrip("]").partition("[")
            instance = back.get(instance, instance)
            cell = new.cells[rest.split("/")[0]]
            bus = len(cell["pins"][pin_name]) > 1
            name = "%s[%d]" % (pin_name, len(cell["pins"][pin_name]) - 1 - int(position)) if bus else pin_name
            return {"instance": instance, "pin": name}
        if kind == "port":
            return {"port": rest}
        if kind == "const":
            return {"constant": int(rest[-1])}
        sys.exit("cones: %s is driven by nothing" % bit)

    patch = {"cells": [], "flops": [], "sinks": [], "changed": [], "added": []}
    for name in sorted(cells):
        cell = new.cells[name]
        patch["cells"].append({"name": name, "master": cell["type"], "pins": {
            pin: reference(bits[0]) for pin, bits in sorted(cell["pins"].items()) if bits}})
    for name in flops:
        cell = new.cells[name]
        patch["flops"].append({"name": name, "master": cell["type"], "pins": {
            pin: reference(bits[0]) for pin, bits in sorted(cell["pins"].items())
            if bits and pin not in ("SE", "SI", "CLK")},
            "clock": reference(cell["pins"]["CLK"][0])})
    for key in changed + added:
        name, pin, position = key
        if name in flops:
            continue
        bit = new_sinks[key]
        cell = new.cells.get(name if name not in rename else rename[name]) if name != "port" else None
        if cell is not None and len(cell["pins"][pin]) > 1:
            pin = "%s[%d]" % (pin, len(cell["pins"][pin]) - 1 - position)
        entry = {"instance": name, "pin": pin} if name != "port" else {"port": pin}
        entry["source"] = reference(bit)
        patch["sinks"].append(entry)
    patch["changed"] = sorted({"%s/%s" % (key[0], key[1]) for key in changed})
    patch["added"] = flops
    json.dump(patch, open(arguments.out, "w"), indent=1)
    write_tcl(patch, os.path.splitext(arguments.out)[0] + ".tcl")
    print("cones: %d sinks changed, %d flops added, %d cells in their cones" % (len(changed), len(flops), len(cells)))
    for key in changed:
        print("cones: changed %s/%s[%d]" % key)


if __name__ == "__main__":
    main()
