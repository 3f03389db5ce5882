#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin, layer and scan checks on DEF
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# DEF orientations allowed for macros: R0, MY, MX, R180
MACRO_ORIENTS = {"N", "FN", "FS", "S"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
EDGES = ("north", "south", "west", "east", "inside")


# ---------------------------------------------------------------- LEF
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# ---------------------------------------------------------------- DEF
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_layers = set()
        self.net_layers = set()
        self.nets = {}


def statements(text):
    return [part.strip() for part in text.split(";")]


def read_def(path):
    design = Design()
    with open(path) as file:
        text = file.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design.units = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design.die = tuple(int(value) / design.units for value in die.groups())

    # Rows
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((int(x) / design.units, int(y) / design.units,
                            int(count_x) * int(step_x) / design.units))

    # Sections
    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for item in statements(section("COMPONENTS")):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2]) / design.units
                component["y"] = int(words[index + 3]) / design.units
                component["orient"] = words[index + 5]
        design.components[words[1]] = component

    for item in statements(section("PINS")):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"use": "SIGNAL", "layers": set(), "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["x"] = int(words[index + 2]) / design.units
                pin["y"] = int(words[index + 3]) / design.units
        design.pins[words[1]] = pin

    for item in statements(section("BLOCKAGES")):
        words = item.split()
        if "PLACEMENT" not in words:
            continue
        partial = None
        if "PARTIAL" in words:
            partial = float(words[words.index("PARTIAL") + 1])
        rect = re.findall(r"-?\d+", item[item.index("RECT"):])
        design.blockages.append({
            "soft": "SOFT" in words,
            "partial": partial,
            "rect": tuple(int(value) / design.units for value in rect[:4]),
        })

    special = section("SPECIALNETS")
    design.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special))

    for item in statements(section("NETS")):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        design.nets[words[1]] = connections
        design.net_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    return design


# ---------------------------------------------------------------- checks
class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def core_box(design):
    if not design.rows:
        raise ValueError("the DEF has no rows")
    height = 0.270
    left = min(row[0] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    right = max(row[0] + row[2] for row in design.rows)
    top = max(row[1] for row in design.rows) + height
    return left, bottom, right, top


def cell_area(design, macros, include_taps):
    total = 0.0
    for name, component in design.components.items():
        master = macros.get(component["master"])
        if master is None:
            continue
        if component["master"].startswith(PHYSICAL_ONLY[1:]):
            continue
        if not include_taps and component["master"].startswith("TAPCELL"):
            continue
        width, height = master["size"]
        total += width * height
    return total


def check_utilization(checker, design, macros, target, tolerance, label):
    left, bottom, right, top = core_box(design)
    area = cell_area(design, macros, include_taps=True)
    core = (right - left) * (top - bottom)
    utilization = 100.0 * area / core
    checker.note(f"{label} utilization {utilization:.1f}% ({area:.1f} of {core:.1f} um2 core)")
    if abs(utilization - target) > tolerance:
        checker.fail(f"{label} utilization is {utilization:.1f}%, outside {target} +/- {tolerance}%")


def check_keepouts(checker, design, macros, margin, band):
    die_left, die_bottom, die_right, die_top = design.die
    left, bottom, right, top = core_box(design)
    gaps = {"south": bottom - die_bottom, "north": die_top - top,
            "west": left - die_left, "east": die_right - right}
    for side, gap in gaps.items():
        if gap < margin - 1e-6:
            checker.fail(f"core margin on the {side} side is {gap:.3f} um, under {margin} um")

    outside = []
    for name, component in design.components.items():
        if component["status"] is None or component["master"] not in macros:
            continue
        width, height = macros[component["master"]]["size"]
        x, y = component["x"], component["y"]
        if x < left - 1e-6 or y < bottom - 1e-6 or x + width > right + 1e-6 or y + height > top + 1e-6:
            outside.append(name)
    if outside:
        checker.fail(f"{len(outside)} cells lie outside the core, such as {outside[0]}")

    if band > 0:
        found = [blockage for blockage in design.blockages
                 if (blockage["soft"] or blockage["partial"] is not None)
                 and abs(blockage["rect"][3] - top) < 0.01
                 and blockage["rect"][3] - blockage["rect"][1] >= band - 0.01]
        if not found:
            checker.fail(f"no placement keep-out of {band} um runs under the north edge")


def edge_of(design, pin):
    die_left, die_bottom, die_right, die_top = design.die
    x, y = pin["x"], pin["y"]
    if abs(y - die_top) < 0.5:
        return "north"
    if abs(y - die_bottom) < 0.5:
        return "south"
    if abs(x - die_left) < 0.5:
        return "west"
    if abs(x - die_right) < 0.5:
        return "east"
    return "inside"


def check_pins(checker, design, args):
    die_left, die_bottom, die_right, die_top = design.die
    middle = (die_left + die_right) / 2
    north_x = []
    unplaced = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {args.supply_layer}:
                checker.fail(f"supply pin {name} is on {sorted(pin['layers'])}, not {args.supply_layer}")
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        edge = edge_of(design, pin)
        base = name.split("[")[0]
        if any(fnmatch.fnmatch(base, pattern) for pattern in args.south_west):
            if edge != "south" or pin["x"] > middle:
                checker.fail(f"pin {name} is on the {edge} edge at x {pin['x']:.2f}, not the west half of the south edge")
        elif any(fnmatch.fnmatch(base, pattern) for pattern in args.south_east):
            if edge != "south" or pin["x"] < middle:
                checker.fail(f"pin {name} is on the {edge} edge at x {pin['x']:.2f}, not the east half of the south edge")
        else:
            if edge != "north":
                checker.fail(f"pin {name} is on the {edge} edge, not the north edge")
                continue
            if not pin["layers"] <= set(args.north_layers):
                checker.fail(f"north pin {name} is on {sorted(pin['layers'])}, not {args.north_layers}")
            north_x.append(pin["x"])
            if base in args.centre_pins and abs(pin["x"] - middle) > args.centre_span:
                checker.fail(f"clock pin {name} is {pin['x'] - middle:+.2f} um from the middle of the north edge")
    if unplaced:
        checker.fail(f"{len(unplaced)} pins are not placed, such as {unplaced[0]}")
    if north_x:
        spread = (max(north_x) - min(north_x)) / (die_right - die_left)
        checker.note(f"{len(north_x)} north pins spread over {100 * spread:.0f}% of the edge")
        if spread < args.north_spread:
            checker.fail(f"north pins cover {100 * spread:.0f}% of the edge, under {100 * args.north_spread:.0f}%")


def check_sides(checker, design, args):
    die_left, die_bottom, die_right, die_top = design.die
    middle = (die_left + die_right) / 2
    plan = [(side[0], side[1:]) for side in args.side]
    counts = defaultdict(int)
    matched = defaultdict(int)
    signal = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        base = name.split("[")[0]
        wanted = set()
        for edge, patterns in plan:
            for pattern in patterns:
                if fnmatch.fnmatch(base, pattern):
                    wanted.add(edge)
                    matched[pattern] += 1
        if not wanted:
            checker.fail(f"pin {name} has no edge in the pin plan")
            continue
        if len(wanted) > 1:
            checker.fail(f"pin {name} is planned on more than one edge: {sorted(wanted)}")
            continue
        if pin["x"] is None:
            checker.fail(f"pin {name} is not placed")
            continue
        edge = edge_of(design, pin)
        wanted_edge = wanted.pop()
        counts[edge] += 1
        if edge == "inside":
            checker.fail(f"pin {name} stands inside the die, not on the {wanted_edge} edge")
        elif edge != wanted_edge:
            checker.fail(f"pin {name} is on the {edge} edge, not the {wanted_edge} edge")
        elif base in args.centre_pins and abs(pin["x"] - middle) > args.centre_span:
            checker.fail(f"pin {name} is {pin['x'] - middle:+.2f} um from the middle of the {edge} edge")
    if signal == 0:
        checker.fail("the DEF holds no signal pins")
    for edge, patterns in plan:
        for pattern in patterns:
            if matched[pattern] == 0:
                checker.fail(f"no pin matches '{pattern}' of the {edge} edge")
    checker.note("pins by edge: " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES if counts[edge]))


def check_centre_cells(checker, design, macros, args):
    die_left, die_bottom, die_right, die_top = design.die
    middle = (die_left + die_right) / 2
    found = 0
    for name, component in design.components.items():
        if not any(fnmatch.fnmatch(name, pattern) for pattern in args.centre_cells):
            continue
        found += 1
        if component["x"] is None:
            continue
        width, height = macros.get(component["master"], {"size": (0.0, 0.0)})["size"]
        x = component["x"] + width / 2
        if abs(x - middle) > args.centre_span or die_top - component["y"] > args.centre_depth:
            checker.fail(f"clock mux cell {name} stands at ({x:.1f}, {component['y']:.1f}), "
                         f"not within {args.centre_span} um of the middle of the north edge")
    if args.centre_cells and found == 0:
        checker.fail(f"no cell matches the clock mux patterns {args.centre_cells}")
    checker.note(f"{found} clock mux cells")


def check_layers(checker, design, args):
    allowed = set(args.layers)
    for name, pin in design.pins.items():
        extra = pin["layers"] - allowed
        if extra:
            checker.fail(f"pin {name} uses {sorted(extra)}, outside {args.layers[0]} to {args.layers[-1]}")
    extra = design.special_layers - allowed
    if extra:
        checker.fail(f"the power grid uses {sorted(extra)}, outside {args.layers[0]} to {args.layers[-1]}")
    extra = design.net_layers - allowed
    if extra:
        checker.fail(f"signal routes use {sorted(extra)}, outside {args.layers[0]} to {args.layers[-1]}")


def check_macros(checker, design, macros):
    count = 0
    for name, component in design.components.items():
        master = macros.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        count += 1
        if component["orient"] not in MACRO_ORIENTS:
            checker.fail(f"macro {name} is oriented {component['orient']}, not R0, MY, MX or R180")
    checker.note(f"{count} macros")


def check_threshold_mix(checker, design, limit):
    counts = defaultdict(int)
    for component in design.components.values():
        master = component["master"]
        if master.startswith(PHYSICAL_ONLY):
            continue
        suffix = master.rsplit("_", 1)[-1]
        counts[suffix] += 1
    total = sum(counts.values())
    if total == 0:
        checker.fail("the DEF holds no standard cells")
        return
    share = 100.0 * counts.get("SL", 0) / total
    checker.note(f"threshold mix: " + ", ".join(f"{key}VT {100.0 * value / total:.1f}%" for key, value in sorted(counts.items())))
    if share > limit:
        checker.fail(f"SLVT cells are {share:.1f}% of {total}, over {limit}%")


def trace_chain(design, start, stop):
    by_pin = {}
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net
            if instance == "PIN":
                pin_net[pin] = net

    # The next scan input or the scan output behind a net, through any
    # buffers and inverters that repair put on the chain
    def next_hop(net, depth=0):
        connections = design.nets.get(net, [])
        if ("PIN", stop) in connections:
            return "stop", None
        scan_inputs = [instance for instance, pin in connections
                       if pin == "SI" and design.components.get(instance, {}).get("master", "").startswith("SDF")]
        if len(scan_inputs) > 1:
            raise ValueError(f"net {net} feeds {len(scan_inputs)} scan inputs")
        if scan_inputs:
            return "flop", scan_inputs[0]
        if depth > 8:
            return None
        for instance, pin in connections:
            master = design.components.get(instance, {}).get("master", "")
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                found = next_hop(by_pin.get((instance, "Y")), depth + 1)
                if found:
                    return found
        return None

    net = pin_net.get(start)
    flops = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        try:
            hop = next_hop(net)
        except ValueError as error:
            return flops, str(error)
        if hop is None:
            break
        kind, instance = hop
        if kind == "stop":
            return flops, None
        flops.append(instance)
        net = by_pin.get((instance, "QN"))
    return flops, f"the chain from {start} never reaches {stop}"


def check_scan(checker, design, args):
    plain = [name for name, component in design.components.items()
             if re.match(r"DFF[HL]QN", component["master"])
             and not any(fnmatch.fnmatch(name, pattern) for pattern in args.scan_exclude)]
    scan = [name for name, component in design.components.items()
            if component["master"].startswith("SDF")]
    checker.note(f"{len(scan)} scan flops, {len(plain)} plain flops outside the exclusions")
    if plain:
        checker.fail(f"{len(plain)} flops are not swapped to scan flops, such as {plain[0]}")
    if not scan:
        checker.fail("no scan flop is placed")
    if args.chains == 0:
        return

    on_chains = 0
    for index in range(args.chains):
        start, stop = f"{args.scan_in}[{index}]", f"{args.scan_out}[{index}]"
        flops, problem = trace_chain(design, start, stop)
        if problem:
            checker.fail(f"chain {index}: {problem}")
            continue
        on_chains += len(flops)
        checker.note(f"chain {index}: {len(flops)} flops")
        if len(flops) > args.chain_limit:
            checker.fail(f"chain {index} holds {len(flops)} flops, over {args.chain_limit}")
        if flops and fnmatch.fnmatch(flops[-1], args.avoid_last):
            checker.fail(f"chain {index} ends on {flops[-1]}, a synchronizer's first stage")
    if on_chains != len(scan):
        checker.fail(f"chains hold {on_chains} of {len(scan)} scan flops")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Hold a layout to its floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF of the placed design; without it only the pin plan is judged")
    parser.add_argument("--side", nargs="+", action="append", default=[], metavar=("EDGE", "PATTERN"),
                        help="an edge and the port patterns that stand on it; every signal pin must match one")
    parser.add_argument("--lef", nargs="+", help="technology and cell LEF files")
    parser.add_argument("--utilization", type=float, help="start utilization in percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from it in points")
    parser.add_argument("--placed-limit", type=float, default=72.0, help="highest placed utilization")
    parser.add_argument("--core-margin", type=float, help="die to core distance in um")
    parser.add_argument("--pin-band", type=float, default=0.0, help="depth of the north pin keep-out in um")
    parser.add_argument("--layers", nargs="+", help="routing layers, lowest first")
    parser.add_argument("--supply-layer")
    parser.add_argument("--north-layers", nargs="+")
    parser.add_argument("--north-spread", type=float, default=0.9, help="share of the north edge that its pins span")
    parser.add_argument("--south-west", nargs="*", default=[], help="port patterns for the west half of the south edge")
    parser.add_argument("--south-east", nargs="*", default=[], help="port patterns for the east half of the south edge")
    parser.add_argument("--centre-pins", nargs="*", default=[], help="ports in the middle of their edge")
    parser.add_argument("--centre-span", type=float, default=5.0, help="half width of the middle stretch in um")
    parser.add_argument("--centre-cells", nargs="*", default=[], help="cells that stand at the middle of the north edge")
    parser.add_argument("--centre-depth", type=float, default=8.0, help="greatest distance of those cells from the north edge")
    parser.add_argument("--slvt-limit", type=float, default=32.0)
    parser.add_argument("--scan-exclude", nargs="*", default=[], help="instances that stay plain flops")
    parser.add_argument("--chains", type=int, default=0, help="stitched chains to trace")
    parser.add_argument("--chain-limit", type=int, default=2000)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--avoid-last", default="*stage1*")
    args = parser.parse_args()

    if args.placed:
        needed = ["lef", "utilization", "core_margin", "layers", "supply_layer", "north_layers"]
        missing = [name for name in needed if getattr(args, name) is None]
        if missing:
            parser.error("--placed needs " + ", ".join("--" + name.replace("_", "-") for name in missing))
    elif not args.side:
        parser.error("give --placed, --side or both")
    for side in args.side:
        if side[0] not in EDGES[:4] or len(side) < 2:
            parser.error(f"--side {' '.join(side)}: an edge (north, south, west or east) and at least one pattern")

    checker = Checker()
    try:
        start = read_def(args.floorplan)
        if args.placed:
            macros = read_lef_macros(args.lef)
            placed = read_def(args.placed)
    except (OSError, ValueError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    # Pin plan of the floorplan
    if args.side:
        check_sides(checker, start, args)
    checked = args.floorplan

    if args.placed:
        checked = args.placed

        # Start and placed utilization
        check_utilization(checker, start, macros, args.utilization, args.tolerance, "start")
        left, bottom, right, top = core_box(placed)
        placed_utilization = 100.0 * cell_area(placed, macros, True) / ((right - left) * (top - bottom))
        checker.note(f"placed utilization {placed_utilization:.1f}%")
        if placed_utilization > args.placed_limit:
            checker.fail(f"placed utilization is {placed_utilization:.1f}%, over {args.placed_limit}%")
        unplaced = [name for name, component in placed.components.items() if component["status"] is None]
        if unplaced:
            checker.fail(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

        # Floorplan settings on the placed design
        check_keepouts(checker, placed, macros, args.core_margin, args.pin_band)
        check_pins(checker, placed, args)
        check_centre_cells(checker, placed, macros, args)
        check_layers(checker, placed, args)
        check_macros(checker, placed, macros)
        check_threshold_mix(checker, placed, args.slvt_limit)
        check_scan(checker, placed, args)

    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for failure in checker.failures:
        print(f"check_floorplan: FAIL {failure}")
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failures in {checked}")
        return 1
    print(f"check_floorplan: {checked} meets the " + ("floorplan and scan targets" if args.placed else "pin plan"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
