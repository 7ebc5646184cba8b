#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.environ.get("FORMAL_BUILD_DIR", os.path.join(ROOT, "build", "formal"))
TIMEOUT = 600
SOURCES = ["rtl/line_buffer.sv", "rtl/sram_256x128.sv", "tb/macros/fakeram_256x128.sv",
           "tests/formal/line_buffer_reset_env.sv"]
TOP = "line_buffer_reset_env"
STRIP = "u_line_buffer.ram_read"


def window():
    with open(os.path.join(ROOT, "rtl", "gftt.sv")) as source:
        found = re.search(r"parameter\s+int\s+WINDOW\s*=\s*(\d+)", source.read())
    if not found:
        sys.exit("reset_proof: FAIL: no WINDOW parameter in rtl/gftt.sv")
    return int(found.group(1))


def front(short):
    define = "-D SHORT_RESET " if short else ""
    files = " ".join(os.path.join(ROOT, name) for name in SOURCES)
    return [f"read_slang {define}-G WINDOW={window()} --blackboxed-module fakeram_256x128 -top {TOP} {files}",
            f"hierarchy -top {TOP}", "proc", "flatten", "opt_clean"]


def yosys(name, commands):
    script = os.path.join(WORK, name + ".ys")
    log = os.path.join(WORK, name + ".log")
    with open(script, "w") as out:
        out.write("\n".join(commands) + "\n")
    try:
        result = subprocess.run(["yosys", "-s", script], cwd=WORK, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        sys.exit(f"reset_proof: FAIL: {name}: Yosys ran over {TIMEOUT} s")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"reset_proof: FAIL: {name}: Yosys exited with {result.returncode}; see {log}")
    return result.stdout


# reset multiplexer of each ram_read bit, found by structure
def reset_muxes(short):
    tag = "short" if short else "bounded"
    netlist = os.path.join(WORK, f"design_{tag}.json")
    yosys(f"design_{tag}", front(short) + [f"write_json {netlist}"])
    with open(netlist) as source:
        module = json.load(source)["modules"][TOP]
    nets = module["netnames"]
    strobe = nets[STRIP]["bits"]
    reset = nets["u_line_buffer.reset"]["bits"]
    if len(reset) != 1:
        sys.exit("reset_proof: FAIL: the line buffer's reset is not one bit")
    cells = module["cells"]
    data_of = {}
    for cell in cells.values():
        if cell["type"] == "$dff":
            for d, q in zip(cell["connections"]["D"], cell["connections"]["Q"]):
                data_of[q] = d
    found = {}
    for name, cell in cells.items():
        if cell["type"] != "$mux" or cell["connections"]["S"] != reset:
            continue
        if cell["connections"]["B"] != ["0"] or len(cell["connections"]["Y"]) != 1:
            continue
        for index, bit in enumerate(strobe):
            if data_of.get(bit) == cell["connections"]["Y"][0]:
                found.setdefault(index, []).append(name)
    if sorted(found) != list(range(len(strobe))) or any(len(names) != 1 for names in found.values()):
        sys.exit(f"reset_proof: FAIL: reset multiplexers of {STRIP} not found one a bit: {found}")
    return {index: names[0] for index, names in found.items()}


def prove(short, index, mux):
    tag = "short" if short else "bounded"

    # the copy loses the reset of one ram_read bit, and the RAMs become ports, so both copies read the
    # same data for the same requests
    commands = front(short) + [
        "expose -evert t:fakeram_256x128",
        "opt_clean",
        f"rename {TOP} gold",
        "copy gold gate",
        "cd gate",
        f"connect -port {mux} \\S 1'0",
        f"rename {STRIP} {STRIP}_mutated",
        "cd ..",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 5",
        "equiv_induct -seq 5",
        "equiv_status",
    ]
    text = yosys(f"ram_read{index}_{tag}", commands)
    status = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are "
                       r"unproven\.", text)
    if not status:
        sys.exit(f"reset_proof: FAIL: ram_read[{index}] ({tag}): no equiv_status summary in the log")
    total, proven, unproven = map(int, status.groups())
    if total == 0 or proven + unproven != total:
        sys.exit(f"reset_proof: FAIL: ram_read[{index}] ({tag}): unreadable summary {status.group(0)!r}")
    open_cells = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", text)
    if unproven and len(open_cells) != unproven:
        sys.exit(f"reset_proof: FAIL: ram_read[{index}] ({tag}): {unproven} unproven, {len(open_cells)} listed")
    if not unproven and "Equivalence successfully proven!" not in text:
        sys.exit(f"reset_proof: FAIL: ram_read[{index}] ({tag}): no unproven cell and no proof line")
    return total, unproven, [gold for gold, _ in open_cells]


def main():
    os.makedirs(WORK, exist_ok=True)
    failed = False
    for short in (False, True):
        tag = "resets of one cycle allowed" if short else "resets of two cycles or more"
        for index, mux in sorted(reset_muxes(short).items()):
            total, unproven, open_cells = prove(short, index, mux)
            if not short:
                verdict = "proved" if unproven == 0 else "NOT PROVED"
                failed |= unproven != 0
            else:
                # a proof that holds without the bound on the reset length shows nothing about it
                verdict = "fails as it must" if unproven else "HOLDS WITHOUT THE BOUND"
                failed |= unproven == 0
            where = f"; unproven: {', '.join(open_cells)}" if open_cells else ""
            print(f"ram_read[{index}] without reset ({mux}), {tag}: {total - unproven} of {total} signals "
                  f"equal, {verdict}{where}")
    print("reset_proof: FAIL" if failed else "reset_proof: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
