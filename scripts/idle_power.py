#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Workload windows and the idle power verdict
# ============================================================================

import argparse
import json
import re
import sys

WINDOWS = {
    "full": ("full_load_start_ns", "full_load_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}
WINDOW_NAMES = {"full": "full load", "idle": "idle"}
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
ERROR = re.compile(r"^ERROR\b")

# The simulator stops this long after a window's printed end, so that the
# end is printed before the run stops (see tb/own/idle_power_tb.sv).
STOP_MARGIN_NS = 0.1

# A window's recorded length may differ from the printed one by the rounding
# of the printed times (0.1 ns) and one tick.
DURATION_TOLERANCE_NS = 0.2


# ---------------------------------------------------------------- logs
# A missing file reads as empty, so that the verdict names what it lacks.
def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError:
        return []


def read_figures(path):
    figures = {}
    for line in read_lines(path):
        found = FIGURE.match(line)
        if found:
            figures[found.group(1)] = found.group(2)
    return figures


def count_errors(path):
    return sum(1 for line in read_lines(path) if ERROR.match(line))


# ---------------------------------------------------------------- windows
def windows_command(arguments):
    """Reads the RTL run and writes one line a window: name, start, end, stop."""
    figures = read_figures(arguments.log)
    problems = []
    if count_errors(arguments.log) > 0 or "BENCH PASS" not in read_lines(arguments.log):
        problems.append(f"the RTL run {arguments.log} did not pass")
    lines = []
    for window, (start_key, end_key) in WINDOWS.items():
        missing = [key for key in (start_key, end_key) if key not in figures]
        if missing:
            problems.append(f"the RTL run printed no {' or '.join(missing)}")
            continue
        start = float(figures[start_key])
        end = float(figures[end_key])
        if end <= start:
            problems.append(f"the {WINDOW_NAMES[window]} window ends at {end} ns, not after its start {start} ns")
            continue
        lines.append(f"{window} {figures[start_key]} {figures[end_key]} {end + STOP_MARGIN_NS:.1f}")
    if problems:
        for problem in problems:
            print(f"IDLE POWER FAIL: {problem}")
        return 1
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        window, start, end, _ = line.split()
        print(f"{WINDOW_NAMES[window]:9s} window {start} to {end} ns")
    return 0


def read_windows(path):
    windows = {}
    with open(path) as file:
        for line in file:
            window, start, end, stop = line.split()
            windows[window] = (start, end, float(stop))
    return windows


# ---------------------------------------------------------------- netlist
# The simulator counts toggles by net, once a module scope; the power
# reader takes them by cell pin. Each leaf pin gets its net's counts here.
# A net that is unknown for more than this share of the window gives its
# pins no activity, so that they count against the pins with activity.
UNKNOWN_SHARE = 0.1
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain_name(name):
    """Net or instance name without Verilog escaping."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_statements(body):
    """Splits at semicolons that lie outside escaped names."""
    statements = []
    start = 0
    escaped = False
    for index, char in enumerate(body):
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            statements.append(body[start:index])
            start = index + 1
    return statements


def read_netlists(paths):
    """Returns {module: [(instance, master, [(pin, net or constant)])]}."""
    modules = {}
    header = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.S)
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    for path in paths:
        with open(path) as file:
            text = strip_comments(file.read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, re.S):
            instances = []
            for statement in split_statements(match.group(2)):
                found = header.match(statement)
                if not found or found.group(1) in skip:
                    continue
                pins = []
                for pin, net in CONNECTION.findall(statement[found.end():]):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [bit for bit in net[1:-1].split(",") if bit.strip()]
                        for position, bit in enumerate(bits):
                            pins.append((f"{pin}[{len(bits) - 1 - position}]", plain_name(bit)))
                    elif net:
                        pins.append((pin, plain_name(net)))
                instances.append((plain_name(found.group(2)), found.group(1), pins))
            modules[plain_name(match.group(1))] = instances
    return modules


# ---------------------------------------------------------------- activity file
SAIF_TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def read_saif_header(path):
    header = {}
    try:
        with open(path) as file:
            for line in file:
                found = re.match(r"^\((TIMESCALE|DURATION)\s+([^)]*)\)", line)
                if found:
                    header[found.group(1)] = found.group(2).strip()
                if line.startswith("(INSTANCE"):
                    break
    except OSError:
        pass
    return header


def saif_duration_ns(header):
    found = re.match(r"^(\d+)\s*(fs|ps|ns|us)$", header.get("TIMESCALE", ""))
    if not found or "DURATION" not in header:
        return None
    tick_ns = int(found.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[found.group(2)]
    return float(header["DURATION"]) * tick_ns


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Returns the header lines and {scope path: {net: (T0, T1, TX, TC)}}."""
    with open(path) as file:
        text = file.read()
    header_end = text.find("(INSTANCE")
    if header_end < 0:
        raise ValueError(f"{path} holds no instance")
    header = [line for line in text[:header_end].splitlines()[1:] if line.strip()]
    tokens = SAIF_TOKEN.findall(text, header_end)
    scopes = {}
    stack = []
    position = 0
    depth_kind = []
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            word = tokens[position + 1]
            if word == "INSTANCE":
                stack.append(saif_unescape(tokens[position + 2]))
                scopes.setdefault("/".join(stack), {})
                depth_kind.append("INSTANCE")
                position += 3
                continue
            if word == "NET":
                depth_kind.append("NET")
                position += 2
                continue
            if depth_kind and depth_kind[-1] == "NET":
                # (name (T0 a) (T1 b) (TX c) (TC d) ...)
                name = saif_unescape(word)
                values = {}
                position += 2
                while tokens[position] == "(":
                    values[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                scopes["/".join(stack)][name] = tuple(values.get(key, 0) for key in ("T0", "T1", "TX", "TC"))
                position += 1
                continue
            depth_kind.append(word)
            position += 2
            continue
        if token == ")":
            if depth_kind:
                kind = depth_kind.pop()
                if kind == "INSTANCE":
                    stack.pop()
        position += 1
    return header, scopes


def pins_command(arguments):
    """Writes an activity file by cell pin from one by net."""
    header, scopes = read_saif(arguments.saif)
    if not read_saif_header(arguments.saif).get("DURATION", "").isdigit():
        print(f"IDLE POWER FAIL: {arguments.saif} gives no duration")
        return 1
    duration = int(read_saif_header(arguments.saif)["DURATION"])
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        print(f"IDLE POWER FAIL: no module {arguments.top} in {' '.join(arguments.netlist)}")
        return 1
    if arguments.scope not in scopes:
        print(f"IDLE POWER FAIL: {arguments.saif} has no scope {arguments.scope}")
        return 1

    lines = [line for line in header if not line.startswith("(PROGRAM_NAME")]
    lines.insert(0, "(SAIFILE")
    counts = {"pins": 0, "constant": 0, "missing": 0, "unknown": 0}
    missing_examples = []
    unknown_limit = UNKNOWN_SHARE * duration

    def emit_scope(module, path, depth):
        nets = scopes.get(path, {})
        indent = " " * depth
        lines.append(f"{indent}(NET")
        for net, (t0, t1, tx, tc) in nets.items():
            lines.append(f"{indent} ({saif_escape(net)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
        lines.append(f"{indent})")
        for instance, master, pins in modules[module]:
            if master in modules:
                lines.append(f"{indent}(INSTANCE {saif_escape(instance)}")
                emit_scope(master, f"{path}/{instance}", depth + 1)
                lines.append(f"{indent})")
                continue
            entries = []
            for pin, net in pins:
                constant = CONSTANT.match(net)
                if constant:
                    level = (duration, 0) if constant.group(1) == "0" else (0, duration)
                    entries.append((pin, (level[0], level[1], 0, 0)))
                    counts["constant"] += 1
                elif net in nets and nets[net][2] > unknown_limit:
                    counts["unknown"] += 1
                elif net in nets:
                    entries.append((pin, nets[net]))
                else:
                    counts["missing"] += 1
                    if len(missing_examples) < 5:
                        missing_examples.append(f"{path}/{instance}/{pin} on {net}")
            if entries:
                lines.append(f"{indent}(INSTANCE {saif_escape(instance)}")
                lines.append(f"{indent} (NET")
                for pin, (t0, t1, tx, tc) in entries:
                    lines.append(f"{indent}  ({saif_escape(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
                lines.append(f"{indent} )")
                lines.append(f"{indent})")
                counts["pins"] += len(entries)

    scope_names = arguments.scope.split("/")
    for depth, name in enumerate(scope_names):
        lines.append(f"{' ' * depth}(INSTANCE {saif_escape(name)}")
    emit_scope(arguments.top, arguments.scope, len(scope_names))
    for depth in reversed(range(len(scope_names))):
        lines.append(f"{' ' * depth})")
    lines.append(")")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    print(f"{arguments.out}: {counts['pins']} cell pins with activity, {counts['constant']} of them tied; "
          f"{counts['unknown']} pins on nets unknown for over {100 * UNKNOWN_SHARE:g}% of the window and "
          f"{counts['missing']} on nets that the simulator did not record are left without")
    for example in missing_examples:
        print(f"  not recorded: {example}")
    return 0


# ---------------------------------------------------------------- verdict
def check_window(window, reference, run_log, saif, power_path, problems):
    """Checks one window's run, activity and power; returns its power record."""
    name = WINDOW_NAMES[window]
    start_key, end_key = WINDOWS[window]
    start, end, stop = reference
    record = {"cells_mw": None, "annotated_pct": None, "duration_ns": None}

    # run printed the window
    figures = read_figures(run_log)
    for key, expected in ((start_key, start), (end_key, end)):
        if key not in figures:
            problems.append(f"the {name} run printed no {key} before it stopped at {stop} ns")
        elif figures[key] != expected:
            problems.append(f"the {name} run printed {key} {figures[key]}, where the RTL run printed {expected}")
    errors = count_errors(run_log)
    if errors > 0:
        problems.append(f"the {name} run reported {errors} errors")
    if not any(line.startswith("STOP at") for line in read_lines(run_log)):
        problems.append(f"the {name} run ended before its stop time")

    # activity covers the window
    record["duration_ns"] = saif_duration_ns(read_saif_header(saif))
    expected_duration = stop - float(start)
    if record["duration_ns"] is None:
        problems.append(f"{saif} gives no duration")
    elif abs(record["duration_ns"] - expected_duration) > DURATION_TOLERANCE_NS:
        problems.append(f"{saif} covers {record['duration_ns']:.3f} ns, not the {name} window of "
                        f"{expected_duration:.3f} ns")

    # power and pins with activity
    try:
        with open(power_path) as file:
            power = json.load(file)
        groups = power["groups"]
        pins = power["annotated_pins"] + power["unannotated_pins"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"no power report for the {name} window ({error})")
        return record
    if power["sram_macros"] != 8:
        problems.append(f"the {name} power session found {power['sram_macros']} SRAM macros, not 8")
    record.update({
        "cells_mw": 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]),
        "macro_mw": 1e3 * groups["Macro"]["total"],
        "clock_mw": 1e3 * groups["Clock"]["total"],
        "sequential_mw": 1e3 * groups["Sequential"]["total"],
        "combinational_mw": 1e3 * groups["Combinational"]["total"],
        "annotated_pct": 100.0 * power["annotated_pins"] / pins if pins else 0.0,
        "pins": pins,
    })
    return record


def verdict_command(arguments):
    windows = read_windows(arguments.windows)
    problems = []
    records = {}
    inputs = {"full": arguments.full, "idle": arguments.idle}
    for window in WINDOWS:
        run_log, saif, power_path = inputs[window]
        records[window] = check_window(window, windows[window], run_log, saif, power_path, problems)

    # table
    print(f"{'window':10s} {'length ns':>10s} {'cells mW':>9s} {'sequential':>10s} {'combinational':>13s} "
          f"{'clock':>7s} {'SRAM mW':>8s} {'pins with activity':>19s}")
    for window, record in records.items():
        if record["cells_mw"] is None:
            print(f"{WINDOW_NAMES[window]:10s} no power report")
            continue
        print(f"{WINDOW_NAMES[window]:10s} {record['duration_ns'] or 0.0:10.1f} {record['cells_mw']:9.3f} "
              f"{record['sequential_mw']:10.3f} {record['combinational_mw']:13.3f} {record['clock_mw']:7.3f} "
              f"{record['macro_mw']:8.3f} {record['annotated_pct']:18.2f}%")
    print("Standard cells only: the SRAM macros' power is left out of both figures.")
    for note in arguments.note:
        print(f"note: {note}")

    # pins with activity
    for window, record in records.items():
        if record["annotated_pct"] is not None and record["annotated_pct"] < arguments.min_annotated_pct:
            problems.append(f"the {WINDOW_NAMES[window]} activity reaches {record['annotated_pct']:.2f}% of "
                            f"{record['pins']} pins, under {arguments.min_annotated_pct:g}%")

    # ratio
    full_mw = records["full"]["cells_mw"]
    idle_mw = records["idle"]["cells_mw"]
    if full_mw is not None and idle_mw is not None:
        ratio_pct = 100.0 * idle_mw / full_mw if full_mw > 0 else float("inf")
        print(f"idle_power_ratio_pct {ratio_pct:.2f} (idle {idle_mw:.3f} mW over full load {full_mw:.3f} mW, "
              f"limit {arguments.limit_pct:g}%)")
        if ratio_pct > arguments.limit_pct:
            problems.append(f"idle standard-cell power is {ratio_pct:.2f}% of full load, over the limit of "
                            f"{arguments.limit_pct:g}%")

    if problems:
        for problem in problems:
            print(f"IDLE POWER FAIL: {problem}")
        return 1
    print("IDLE POWER PASS")
    return 0


# ---------------------------------------------------------------- command line
def main():
    parser = argparse.ArgumentParser(description="Idle over full-load standard-cell power")
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="window times from the RTL run")
    windows.add_argument("log")
    windows.add_argument("--out", required=True)

    pins = commands.add_parser("pins", help="activity by cell pin from activity by net")
    pins.add_argument("saif")
    pins.add_argument("--netlist", action="append", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--scope", required=True)
    pins.add_argument("--out", required=True)

    verdict = commands.add_parser("verdict", help="checks both windows and compares their power")
    verdict.add_argument("--windows", required=True)
    verdict.add_argument("--full", nargs=3, required=True, metavar=("LOG", "SAIF", "POWER"))
    verdict.add_argument("--idle", nargs=3, required=True, metavar=("LOG", "SAIF", "POWER"))
    verdict.add_argument("--limit-pct", type=float, default=15.0)
    verdict.add_argument("--min-annotated-pct", type=float, default=95.0)
    verdict.add_argument("--note", action="append", default=[])

    arguments = parser.parse_args()
    if arguments.command == "windows":
        return windows_command(arguments)
    if arguments.command == "pins":
        return pins_command(arguments)
    return verdict_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
