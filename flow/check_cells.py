#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "parameter", "localparam", "defparam",
    "supply0", "supply1", "tri", "wand", "wor", "genvar", "integer", "real", "specify", "endspecify",
}

ODB_DUMP = """read_db {path}
set handle [open {output} w]
foreach inst [[ord::get_db_block] getInsts] {{
  puts $handle [[$inst getMaster] getName]
}}
close $handle
exit
"""


def fail(message):
    print(f"check_cells: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_list(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read cell list {path}: {error}")
    cells = {line.strip() for line in lines if line.strip() and not line.startswith("#")}
    if not cells:
        fail(f"cell list {path} is empty")
    return cells


def verilog_masters(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\\\S+", " escaped ", text)
    defined = set(re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)", text))
    masters = Counter()
    for statement in text.split(";"):
        statement = re.sub(r"\b(module|macromodule)\s+[\w$]+\s*(#\s*\(.*\))?\s*\(.*\)", " ", statement, flags=re.S)
        statement = re.sub(r"\b(endmodule|begin|end)\b", " ", statement).strip()
        match = re.match(r"([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?([A-Za-z_][\w$]*(\s*\[[^\]]*\])?|escaped)\s*\(", statement, re.S)
        if not match or match.group(1) in DECLARATIONS or match.group(1) in defined:
            continue
        masters[match.group(1)] += 1
    return masters


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        return Counter()
    return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def odb_masters(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        output = Path(scratch) / "masters.txt"
        script.write_text(ODB_DUMP.format(path=path, output=output))
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad could not read {path}: {error}")
        if result.returncode != 0 or not output.is_file():
            fail(f"openroad could not read {path}:\n{result.stdout}{result.stderr}")
        return Counter(output.read_text().split())


def main():
    parser = argparse.ArgumentParser(description="Fail on any cell master outside the approved list.")
    parser.add_argument("approved", help="approved.txt written by the library build")
    parser.add_argument("designs", nargs="+", help="Verilog netlists (.v), DEF (.def) or OpenROAD databases (.odb)")
    parser.add_argument("--macros", action="append", default=[],
                        help="allowed macro masters, glob patterns, comma separated (e.g. 'fakeram*')")
    arguments = parser.parse_args()

    approved = read_list(arguments.approved)
    macro_patterns = [pattern for entry in arguments.macros for pattern in entry.split(",") if pattern]

    total = Counter()
    for design in arguments.designs:
        path = Path(design)
        if not path.is_file() or not os.access(path, os.R_OK):
            fail(f"cannot read {design}")
        if path.suffix == ".odb":
            masters = odb_masters(path)
        elif path.suffix == ".v":
            masters = verilog_masters(path.read_text(errors="replace"))
        elif path.suffix == ".def":
            masters = def_masters(path.read_text(errors="replace"))
        else:
            fail(f"unknown file type {design} (expected .v, .def or .odb)")
        if not masters:
            fail(f"no cell instances read from {design}")
        print(f"check_cells: {design}: {sum(masters.values())} instances of {len(masters)} masters")
        total.update(masters)

    macros = Counter({master: count for master, count in total.items()
                      if master not in approved and any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns)})
    outside = Counter({master: count for master, count in total.items() if master not in approved and master not in macros})
    for master, count in sorted(outside.items()):
        print(f"check_cells: not approved: {master} ({count} instances)")
    verdict = "FAIL" if outside else "PASS"
    print(f"check_cells: {verdict}: {len(arguments.designs)} files, {sum(total.values())} instances, "
          f"{sum(macros.values())} macros, {sum(outside.values())} outside the list ({len(outside)} masters)")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
