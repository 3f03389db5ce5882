#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Threshold mix of a level's netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# An instance statement: master, optional parameters, instance name, "("
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "logic", "always", "initial"}


# ---------------------------------------------------------------- netlist
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(paths):
    """Returns {module: Counter of instantiated masters}."""
    modules = {}
    for path in paths:
        with open(path) as file:
            text = strip_comments(file.read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            masters = Counter()
            # Escaped names may hold ';', so split only on ';' outside them
            for statement in split_statements(body):
                found = INSTANCE.match(statement)
                if found and found.group(1) not in KEYWORDS:
                    masters[found.group(1)] += 1
            modules[name] = masters
    return modules


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    return statements


# ---------------------------------------------------------------- counting
def count_level(modules, top, blocks):
    """Cells of the level under top, through every module of the netlist
    that is not a hardened block of its own."""
    cells = Counter()
    unknown = Counter()
    stack = [(top, 1, (top,))]
    while stack:
        name, copies, path = stack.pop()
        for master, number in modules[name].items():
            if master.startswith(PHYSICAL_ONLY):
                continue
            cell = CELL_NAME.match(master)
            if cell:
                cells[cell.group(1)] += copies * number
            elif master in blocks:
                continue
            elif master in modules:
                if master in path:
                    raise ValueError(f"module {master} instantiates itself")
                stack.append((master, copies * number, path + (master,)))
            else:
                unknown[master] += copies * number
    return cells, unknown


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="SLVT share of one level's standard cells")
    parser.add_argument("netlist", nargs="+", help="Verilog netlist files of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", nargs="*", default=[], help="hardened blocks, counted at their own level")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
    except OSError as error:
        print(f"slvt_share: FAIL: cannot read {error.filename}: {error.strerror}")
        return 1
    if args.top not in modules:
        print(f"slvt_share: FAIL: no module {args.top} in {' '.join(args.netlist)}")
        return 1
    try:
        cells, unknown = count_level(modules, args.top, set(args.block))
    except ValueError as error:
        print(f"slvt_share: FAIL: {error}")
        return 1

    total = sum(cells.values())
    if total == 0:
        print(f"slvt_share: FAIL: {args.top} holds no standard cells of the kit")
        return 1

    # Report
    for key in ("R", "L", "SL"):
        share = 100.0 * cells[key] / total
        print(f"{args.top}: {THRESHOLD_NAMES[key]:5s} {cells[key]:8d} cells  {share:5.1f}%")
    print(f"{args.top}: total {total:8d} cells")
    for master, number in sorted(unknown.items()):
        print(f"{args.top}: not counted: {number} x {master} (macro or block)")

    # Verdict
    share = 100.0 * cells["SL"] / total
    if share > args.limit:
        print(f"slvt_share: FAIL: SLVT is {share:.1f}% of {total} cells in {args.top}, over {args.limit:g}%")
        return 1
    print(f"slvt_share: PASS: SLVT is {share:.1f}% of {total} cells in {args.top}, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
