#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Hand-off views of one level against its netlist
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

# Liberty conditions of the kit's corners: voltage (V), temperature (C)
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}

# The router's databases begin with this tag
DATABASE_TAG = b"EHTABDAN"

# Clocks whose insertion the partition's views give to the top
INSERTION_CLOCKS = ("fclk", "mclk_hi", "mclk_lo")


class InputError(Exception):
    pass


# ---------------------------------------------------------------- ports
def expand(name, msb, lsb):
    """Bit names of a port, name[msb] down to name[lsb], or name alone."""
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def unescape(name):
    return name.replace("\\", "")


def compare_ports(report, view, found, ports, noun):
    """Passes when found and ports ({bit: direction}) have the same bits and
    directions."""
    missing = sorted(set(ports) - set(found))
    extra   = sorted(set(found) - set(ports))
    turned  = sorted(bit for bit in set(found) & set(ports) if found[bit] != ports[bit])
    if missing:
        report.fail(view, f"{count(missing, 'netlist port')} missing: {listing(missing)}")
    if extra:
        report.fail(view, f"{count(extra, noun)} not in the netlist: {listing(extra)}")
    if turned:
        bit = turned[0]
        verb = "differs" if len(turned) == 1 else "differ"
        report.fail(view, f"{count(turned, noun)} {verb} in direction from the netlist "
                          f"({bit}: {found[bit]} against {ports[bit]})")
    if not (missing or extra or turned):
        report.ok(view, f"{len(found):,} {noun}s match the netlist's ports and directions")


def count(items, noun):
    return f"{len(items):,} {noun}" + ("" if len(items) == 1 else "s")


def listing(names, shown=5):
    text = ", ".join(names[:shown])
    return text + (f" and {len(names) - shown} more" if len(names) > shown else "")


# ---------------------------------------------------------------- report
class Report:
    def __init__(self, level):
        self.level  = level
        self.passed = 0
        self.failed = 0

    def ok(self, view, message):
        self.passed += 1
        print(f"PASS  {self.level:<14} {view:<22} {message}")

    def fail(self, view, message):
        self.failed += 1
        print(f"FAIL  {self.level:<14} {view:<22} {message}")


def need(report, view, path):
    """True when path is a file with content; otherwise a failure."""
    if not os.path.isfile(path):
        report.fail(view, f"{path} is missing")
        return False
    if os.path.getsize(path) == 0:
        report.fail(view, f"{path} is empty")
        return False
    return True


# ---------------------------------------------------------------- Verilog
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)


def read_netlist(path, top):
    """Returns ({bit: direction} of module top, names of all modules)."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise InputError(f"{path} holds no module {top}")
    ports = {}
    statements = match.group(1).split(";")
    header = statements[0]
    # A header with declarations in it (ANSI style) lists them by comma
    if re.search(r"\b(input|output|inout)\b", header):
        inner = header[header.find("(") + 1:header.rfind(")")]
        statements = re.split(r",\s*(?=input|output|inout)", inner)
    else:
        statements = statements[1:]
    for statement in statements:
        found = DECLARATION.match(statement.strip())
        if found is None:
            continue
        direction, msb, lsb, names = found.groups()
        for name in names.split(","):
            name = unescape(name.strip())
            if not name:
                continue
            msb_value = int(msb) if msb is not None else None
            lsb_value = int(lsb) if lsb is not None else None
            for bit in expand(name, msb_value, lsb_value):
                ports[bit] = direction
    if not ports:
        raise InputError(f"module {top} in {path} declares no port")
    return ports, modules


# ---------------------------------------------------------------- DEF
# Sections of a DEF after its header; the pins come before the nets
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
            "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS"}


def read_def(path, with_pins):
    """Returns the design name, the die box in um and, with_pins, the signal
    pins ({name: direction}) of a DEF."""
    design = None
    units  = None
    box    = None
    pins   = {}
    in_pins = False
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                statement.extend(words)
                if statement[-1].endswith(";"):
                    read_def_pin(statement, pins)
                    statement = []
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS" and with_pins:
                in_pins = True
            elif words[0] in SECTIONS and not with_pins:
                break
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if design is None or units is None or box is None:
        raise InputError(f"{path} lacks its DESIGN, UNITS or DIEAREA statement")
    box = tuple(value / units for value in box)
    return design, box, pins


def read_def_pin(words, pins):
    if words[0] != "-":
        return
    name = unescape(words[1])
    options = {}
    for index, word in enumerate(words[:-1]):
        if word in ("DIRECTION", "USE"):
            options[word] = words[index + 1]
    special = "SPECIAL" in words
    if special or options.get("USE") in ("POWER", "GROUND"):
        return
    pins[name] = options.get("DIRECTION", "INPUT").lower()


# ---------------------------------------------------------------- LEF
def read_lef(path):
    """Returns {macro: (size, {pin: (direction, use)})}."""
    macros = {}
    macro = None
    pin   = None
    pin_raw = None
    skip  = False
    with open(path) as file:
        for line in file:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if skip:
                skip = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skip = True
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = [None, {}]
            elif macro is None:
                continue
            elif pin is not None:
                if words == ["END", pin_raw]:
                    pin = None
                elif words[0] == "DIRECTION":
                    macros[macro][1][pin][0] = words[1].lower()
                elif words[0] == "USE":
                    macros[macro][1][pin][1] = words[1].upper()
            elif words[0] == "PIN":
                pin_raw = words[1]
                pin = unescape(pin_raw)
                macros[macro][1][pin] = ["input", "SIGNAL"]
            elif words[0] == "SIZE":
                macros[macro][0] = (float(words[1]), float(words[3]))
            elif words == ["END", macro]:
                macro = None
    return {name: (size, {pin: tuple(value) for pin, value in pins.items()})
            for name, (size, pins) in macros.items()}


# ---------------------------------------------------------------- Liberty
GROUP     = re.compile(r'^\s*([A-Za-z_]\w*)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]\w*)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path):
    """Returns the library's name, its nom_* attributes, and for each cell
    {bit: direction} of its signal pins."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
    library = None
    nominal = {}
    types   = {}
    cells   = {}
    stack   = []
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append({"kind": kind, "name": name.strip(), "attrs": {}, "pins": []})
            if kind == "library":
                library = name.strip()
            line = line[line.index("{") + 1:]
        if stack:
            for statement in line.split("}", 1)[0].split(";"):
                attribute = ATTRIBUTE.match(statement + ";")
                if attribute:
                    stack[-1]["attrs"][attribute.group(1)] = attribute.group(2).strip()
        for _ in range(re.sub(r'"[^"]*"', "", line).count("}")):
            if not stack:
                raise InputError(f"{path}: a '}}' closes no group")
            closed = stack.pop()
            parent = stack[-1] if stack else None
            close_liberty_group(closed, parent, types, cells, nominal)
    if stack:
        raise InputError(f"{path}: group {stack[-1]['kind']} ({stack[-1]['name']}) is not closed")
    if library is None:
        raise InputError(f"{path} holds no library group")
    return library, nominal, cells


def close_liberty_group(closed, parent, types, cells, nominal):
    kind, name, attrs = closed["kind"], closed["name"], closed["attrs"]
    if kind == "library":
        for key in ("nom_voltage", "nom_temperature"):
            if key in attrs:
                nominal[key] = float(attrs[key])
    elif kind == "type":
        types[name] = (int(attrs.get("bit_from", 0)), int(attrs.get("bit_to", 0)))
    elif kind == "pin" and parent is not None:
        parent["pins"].append((unescape(name), attrs.get("direction")))
    elif kind == "bus" and parent is not None:
        bus_type = attrs.get("bus_type")
        if bus_type not in types:
            raise InputError(f"bus {name} has an unknown bus_type {bus_type}")
        bits = expand(name, *types[bus_type])
        inner = dict(closed["pins"])
        for bit in bits:
            parent["pins"].append((bit, inner.get(bit) or attrs.get("direction")))
        for bit in set(inner) - set(bits):
            parent["pins"].append((bit, inner[bit]))
    elif kind == "cell":
        cells[name] = {bit: direction for bit, direction in closed["pins"]}


# ---------------------------------------------------------------- SPEF
def read_spef(path):
    """Returns the design name and {port: direction} of a SPEF."""
    design  = None
    names   = {}
    ports   = {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*PHYSICAL_PORTS"):
                section = words[0]
            elif words[0] in ("*D_NET", "*R_NET"):
                break
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = unescape(words[1])
            elif section == "*PORTS" and len(words) >= 2:
                port = names.get(words[0], unescape(words[0]))
                ports[port] = directions.get(words[1], words[1])
    if design is None:
        raise InputError(f"{path} has no *DESIGN line")
    return design, ports


# ---------------------------------------------------------------- GDS
def read_gds(path):
    """Returns the names of the top cells and the first one's box in um."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise InputError(f"the klayout module is missing ({error}), so the GDS cannot be read")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not tops:
        raise InputError(f"{path} has no cell")
    box = tops[0].dbbox()
    return [cell.name for cell in tops], (box.left, box.bottom, box.right, box.top)


def same_box(first, second, tolerance=0.0005):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def box_text(box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*box)


# ---------------------------------------------------------------- SDC
SOURCED = re.compile(r"^\s*source\s+(.+?)\s*$", re.M)
LOCAL   = re.compile(r"\[file join (?:\$here|\[file dirname \[info script\]\])\s+([\w.]+)\]")


def check_sdc(report, level_dir, signoff, modes, root):
    """Each mode's SDC files as the sign-off configuration names them,
    equal to the committed ones, with every file they source beside them."""
    try:
        with open(signoff, "rb") as file:
            configuration = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        report.fail("sdc", f"{signoff} cannot be read ({error})")
        return
    listed = {mode.get("name"): mode.get("sdc", []) for mode in configuration.get("mode", [])}
    folder = os.path.join(level_dir, "sdc")
    for mode in modes:
        view = f"sdc {mode}"
        if mode not in listed:
            report.fail(view, f"{signoff} has no mode {mode}")
            continue
        good = True
        read = set()
        for source in listed[mode]:
            copy = os.path.join(folder, os.path.basename(source))
            if not need(report, view, copy):
                good = False
                continue
            with open(os.path.join(root, source), "rb") as committed, open(copy, "rb") as handed:
                if committed.read() != handed.read():
                    report.fail(view, f"{copy} differs from {source}")
                    good = False
                    continue
            for missing in unresolved_sources(copy, folder, read):
                report.fail(view, f"{os.path.basename(copy)} sources {missing}, which the hand-off lacks")
                good = False
        # The files sourced stand beside the mode's first file in the project
        committed_folder = os.path.join(root, os.path.dirname(listed[mode][0])) if listed[mode] else root
        for name in sorted(read - {os.path.basename(path) for path in listed[mode]}):
            with open(os.path.join(committed_folder, name), "rb") as committed, \
                 open(os.path.join(folder, name), "rb") as handed:
                if committed.read() != handed.read():
                    report.fail(view, f"sdc/{name} differs from the committed {name}")
                    good = False
        if good:
            named = [os.path.basename(path) for path in listed[mode]]
            others = len(read - set(named))
            report.ok(view, f"{', '.join(named)} and {count(range(others), 'file')} that it sources, "
                            "as sign-off reads them")


def unresolved_sources(path, folder, seen=None):
    """Files that path sources, directly or through others of the folder,
    and that the folder lacks. Absolute paths are the sign-off's helper and
    are left to the reader's installation. seen collects the files read."""
    seen = set() if seen is None else seen
    seen.add(os.path.basename(path))
    missing = []
    with open(path) as file:
        text = file.read()
    for target in SOURCED.findall(text):
        local = LOCAL.search(target)
        if local is None:
            continue
        name = local.group(1)
        if not os.path.isfile(os.path.join(folder, name)):
            missing.append(name)
        elif name not in seen:
            missing.extend(unresolved_sources(os.path.join(folder, name), folder, seen))
    return missing


# ---------------------------------------------------------------- level
def check_level(arguments):
    level  = arguments.level
    folder = os.path.join(arguments.handoff, level)
    report = Report(level)

    # Netlist: the reference for every other view
    netlist = os.path.join(folder, f"{level}.v")
    if not need(report, "netlist", netlist):
        return report
    ports, modules = read_netlist(netlist, level)
    report.ok("netlist", f"module {level} with {len(ports):,} port bits, {len(modules)} modules")

    # Final DEF
    final_def = os.path.join(folder, f"{level}.def")
    die = None
    if need(report, "def", final_def):
        design, die, pins = read_def(final_def, with_pins=True)
        if design != level:
            report.fail("def", f"DESIGN is {design}, not {level}")
        else:
            report.ok("def", f"DESIGN {level}, die {box_text(die)}")
        compare_ports(report, "def pins", pins, ports, "pin")
    if need(report, "database", os.path.join(folder, f"{level}.odb")):
        check_database(report, "database", os.path.join(folder, f"{level}.odb"))

    # GDS against the DEF's die
    gds = os.path.join(folder, f"{level}.gds")
    if need(report, "gds", gds):
        tops, box = read_gds(gds)
        if tops != [level]:
            report.fail("gds", f"the top cell is {', '.join(tops)}, not {level}")
        elif die is not None and not same_box(box, die):
            report.fail("gds", f"{level} spans {box_text(box)}, the DIEAREA {box_text(die)}")
        else:
            report.ok("gds", f"one top cell {level}, {box_text(box)} as the DIEAREA")

    # Parasitics of each corner
    for corner in arguments.corners:
        view = f"spef {corner}"
        spef = os.path.join(folder, f"{level}_{corner}.spef")
        if not need(report, view, spef):
            continue
        design, spef_ports = read_spef(spef)
        if design != level:
            report.fail(view, f"*DESIGN is {design}, not {level}")
        else:
            compare_ports(report, view, spef_ports, ports, "port")

    # Databases of the stages
    for stage in arguments.stages:
        view = f"stage {stage}"
        database = os.path.join(folder, "stages", f"{stage}.odb")
        stage_def = os.path.join(folder, "stages", f"{stage}.def")
        if not (need(report, view, database) and need(report, view, stage_def)):
            continue
        if not check_database(report, view, database, quiet=True):
            continue
        design, box, _ = read_def(stage_def, with_pins=False)
        if design != level:
            report.fail(view, f"DESIGN is {design}, not {level}")
        elif die is not None and not same_box(box, die):
            report.fail(view, f"die {box_text(box)} differs from the final {box_text(die)}")
        else:
            report.ok(view, f"database and DEF of {level}, same die")
    synth = os.path.join(folder, "stages", "1_synth.v")
    if need(report, "stage 1_synth", synth):
        synth_ports, _ = read_netlist(synth, level)
        compare_ports(report, "stage 1_synth", synth_ports, ports, "port")

    # Constraints
    check_sdc(report, folder, arguments.signoff, arguments.modes, arguments.root)

    if arguments.abstract:
        check_abstract(report, folder, level, ports, die, arguments.corners)
    return report


def check_database(report, view, path, quiet=False):
    with open(path, "rb") as file:
        tag = file.read(len(DATABASE_TAG))
    if tag != DATABASE_TAG:
        report.fail(view, f"{path} is no database of the router")
        return False
    if not quiet:
        report.ok(view, f"{os.path.basename(path)}, {os.path.getsize(path) / 1e6:,.0f} MB")
    return True


def check_abstract(report, folder, level, ports, die, corners):
    """The partition's LEF and Liberty views, against its netlist and die."""
    lef = os.path.join(folder, f"{level}.lef")
    if need(report, "lef", lef):
        macros = read_lef(lef)
        if list(macros) != [level]:
            report.fail("lef", f"the macros are {', '.join(macros) or 'none'}, not {level} alone")
        else:
            size, pins = macros[level]
            signal = {pin: direction for pin, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
            supply = sorted(pin for pin, (direction, use) in pins.items() if use in ("POWER", "GROUND"))
            if die is not None and (size is None or not same_box((0, 0) + size, (0, 0, die[2] - die[0], die[3] - die[1]))):
                report.fail("lef", f"SIZE {size} differs from the DIEAREA {box_text(die)}")
            elif not supply:
                report.fail("lef", "no supply pin")
            else:
                report.ok("lef", f"MACRO {level}, SIZE {size[0]} by {size[1]} um, supply pins {', '.join(supply)}")
            compare_ports(report, "lef pins", signal, ports, "pin")

    for corner in corners:
        view = f"liberty {corner}"
        liberty = os.path.join(folder, f"{level}_{corner}.lib")
        if not need(report, view, liberty):
            continue
        library, nominal, cells = read_liberty(liberty)
        voltage, temperature = CORNERS[corner]
        if list(cells) != [level]:
            report.fail(view, f"the cells are {', '.join(cells) or 'none'}, not {level} alone")
            continue
        if nominal.get("nom_voltage") != voltage or nominal.get("nom_temperature") != temperature:
            report.fail(view, f"library {library} is at {nominal.get('nom_voltage')} V and "
                              f"{nominal.get('nom_temperature')} C, not {voltage} V and {temperature} C")
        else:
            report.ok(view, f"library {library}, cell {level}, {voltage} V and {temperature:g} C")
        compare_ports(report, f"{view} pins", cells[level], ports, "pin")

        view = f"insertion {corner}"
        insertion = os.path.join(folder, f"{level}_{corner}_insertion.tcl")
        if need(report, view, insertion):
            with open(insertion) as file:
                found = re.findall(r"set\s+\w+\((\w+),(\w+)\)\s+(-?[\d.]+)", file.read())
            clocks = {clock for tag, clock, _ in found if tag == corner}
            other = sorted({tag for tag, _, _ in found if tag != corner})
            if other:
                report.fail(view, f"holds the corners {', '.join(other)}")
            elif clocks != set(INSERTION_CLOCKS):
                report.fail(view, f"gives {', '.join(sorted(clocks)) or 'no clock'}, not {', '.join(INSERTION_CLOCKS)}")
            else:
                report.ok(view, ", ".join(f"{clock} {value} ps" for _, clock, value in found))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of one level.")
    parser.add_argument("handoff", help="hand-off folder, with one folder for each level")
    parser.add_argument("--level", required=True, help="level, the name of its top cell")
    parser.add_argument("--signoff", required=True, help="the level's sign-off configuration")
    parser.add_argument("--modes", nargs="+", required=True, help="modes whose SDC must be handed over")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--stages", nargs="*", default=[], help="stages whose databases are handed over")
    parser.add_argument("--abstract", action="store_true", help="the level also hands over LEF and Liberty")
    parser.add_argument("--root", default=".", help="project root, against which the configuration's paths count")
    arguments = parser.parse_args()

    try:
        report = check_level(arguments)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {arguments.level:<14} {'input':<22} {error}")
        print(f"handoff {arguments.level}: the check could not finish")
        return 1
    total = report.passed + report.failed
    print(f"handoff {arguments.level}: {report.passed} of {total} items passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
