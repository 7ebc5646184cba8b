import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path

GROUPS = [
    ("pixel stream", "pix_*"),
    ("tracked features", "trk_*"),
    ("features out", "feat_*"),
    ("ring", "ring_*"),
    ("scan", "scan_*"),
    ("resets", "rst_*"),
]
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group()
        position = match.end()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token


def parse_liberty(text):
    stream = list(tokens(text)) + [None]
    index = 0

    def take(expected=None):
        nonlocal index
        token = stream[index]
        if token is None or (expected and token != expected):
            raise LibertyError(f"expected {expected or 'a statement'}, found {token!r} at token {index}")
        index += 1
        return token

    def skip(token):
        nonlocal index
        if stream[index] == token:
            index += 1

    # statements are "name : value", "name (args)" or "name (args) { ... }", the semicolon being optional
    def body(group):
        while stream[index] not in ("}", None):
            name = take()
            if stream[index] == ":":
                take(":")
                group.attributes[name] = take().strip('"')
                skip(";")
                continue
            take("(")
            args = []
            while stream[index] != ")":
                token = take()
                if token != ",":
                    args.append(token.strip('"'))
            take(")")
            if stream[index] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                group.attributes[name] = args
                skip(";")

    root = Group("file", [])
    body(root)
    if stream[index] is not None:
        raise LibertyError(f"unbalanced '}}' at token {index}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError("no library group")
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace("\\", " ").split(",") if value.strip()]


# value of a one-dimensional load table at the given load, or the table's single value
def lookup(table, load):
    values = numbers(table.attributes.get("values", []))
    if not values:
        raise LibertyError(f"{table.kind} has no values")
    if len(values) == 1:
        return values[0]
    index = numbers(table.attributes.get("index_1", []))
    if len(index) != len(values) or "index_2" in table.attributes:
        raise LibertyError(f"{table.kind} is not a one-dimensional table")
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def read_pins(path):
    try:
        library = parse_liberty(Path(path).read_text())
        scale = TIME_UNITS[library.attributes.get("time_unit", "").strip('"')]
    except (OSError, UnicodeDecodeError, LibertyError, KeyError, ValueError, IndexError) as error:
        raise LibertyError(f"{path}: {error!r}") from error
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    for group in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        pins[group.args[0]] = group
    return pins, scale


def pin_timing(pins, scale, load):
    timing = {}
    for name, pin in pins.items():
        arcs = []
        for arc in pin.find("timing"):
            kind = arc.attributes.get("timing_type", "combinational")
            related = arc.attributes.get("related_pin")
            if kind.startswith(("setup", "hold")):
                tables = arc.find("rise_constraint") + arc.find("fall_constraint")
                arcs += [(kind.split("_")[0], related, lookup(table, load) * scale) for table in tables]
            elif kind in ("rising_edge", "falling_edge"):
                tables = arc.find("cell_rise") + arc.find("cell_fall")
                arcs += [("output", related, lookup(table, load) * scale) for table in tables]
        timing[name] = (pin.attributes.get("direction"), arcs)
    return timing


def read_budgets(path):
    text = Path(path).read_text().replace("\\\n", " ")
    periods = {}
    budgets = {}
    for line in text.splitlines():
        clock = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
            continue
        delay = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*"
                         r"\[get_ports \{(\S+)\}\]$", line)
        if delay:
            direction, value, clock, port = delay.groups()
            budgets.setdefault(port, set()).add((direction, clock, float(value)))
            continue
        bound = re.match(r"set_max_delay .*-from (.*) (\S+)$", line)
        if bound and "get_clocks" not in bound.group(1):
            for port in re.findall(r"get_ports \{(\S+)\}", bound.group(1)):
                budgets.setdefault(port, set()).add(("max_delay", None, float(bound.group(2))))
    if not periods or not budgets:
        raise LibertyError(f"{path}: no clock or no port budget")
    return periods, budgets


def describe(values, unit=""):
    return " / ".join(f"{value:g}{unit}" for value in sorted(values)) if values else "-"


def table(path, load, periods, budgets):
    pins, scale = read_pins(path)
    timing = pin_timing(pins, scale, load)
    header = ("group", "pins", "clock", "setup", "hold", "out min", "out max", "in budget", "out budget")
    rows = [header]
    for title, pattern in GROUPS:
        names = sorted(name for name in timing if fnmatch.fnmatchcase(name, pattern))
        if not names:
            raise LibertyError(f"{path}: no pins match {pattern}")
        arcs = [arc for name in names for arc in timing[name][1]]
        setup = [value for kind, _, value in arcs if kind == "setup"]
        hold = [value for kind, _, value in arcs if kind == "hold"]
        output = [value for kind, _, value in arcs if kind == "output"]
        clocks = sorted({related for _, related, _ in arcs if related})
        entries = {entry for name in names for entry in budgets.get(name, ())}
        inputs = {value for direction, _, value in entries if direction == "input"}
        outputs = {value for direction, _, value in entries if direction == "output"}
        bounds = {value for direction, _, value in entries if direction == "max_delay"}
        in_budget = describe(inputs) if inputs else describe(bounds, " max")
        budget_clocks = sorted({clock for _, clock, _ in entries if clock})
        clock_text = ", ".join(f"{clock} ({periods[clock]:g})" for clock in sorted(set(clocks) | set(budget_clocks)))
        rows.append((
            f"{title} ({pattern})", str(len(names)), clock_text or "-",
            f"{max(setup):.1f}" if setup else "-", f"{max(hold):.1f}" if hold else "-",
            f"{min(output):.1f}" if output else "-", f"{max(output):.1f}" if output else "-",
            in_budget, describe(outputs)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = [f"{Path(path).name}: ps, clock-to-output at {load:g} fF, clock periods in brackets"]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="worst port timing of Liberty views by port group")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--sdc", required=True, help="stand-alone functional SDC with the port budgets")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    args = parser.parse_args()
    try:
        periods, budgets = read_budgets(args.sdc)
        print("\n\n".join(table(path, args.load, periods, budgets) for path in args.liberty))
    except (OSError, LibertyError) as error:
        sys.exit(f"port_timing: {error}")


if __name__ == "__main__":
    main()
