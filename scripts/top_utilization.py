#!/usr/bin/env python3
# ============================================================================
# top_utilization.py
# Top utilization over the core less the partitions
# ============================================================================

import argparse
import os
import sys
from collections import defaultdict

# Kit LEFs read by default, as the flow reads them
KIT_CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef")
KIT_SRAM_LEF  = "fakeram_256x64.lef"

# DEF statements and sections: the ones read, and the ones known to hold
# nothing that the figure needs. Anything else stops the run, so that a
# section of a form this reader does not know is never passed over.
STATEMENTS_READ    = {"UNITS", "DIEAREA", "ROW"}
STATEMENTS_SKIPPED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                      "HISTORY", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
SECTIONS_READ      = {"COMPONENTS"}
SECTIONS_SKIPPED   = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                      "COMPONENTMASKSHIFT", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
                      "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}

# Orientations that swap a macro's width and height
TURNED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


# ---------------------------------------------------------------- LEF
def read_lef(path, kind, macros, sites):
    """Adds each macro of one LEF to macros, with its kind, class and size."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such LEF file")
    name   = None
    inside = None
    site   = None
    found  = 0
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if not words:
                continue

            # Property definitions also begin with MACRO
            if inside == "PROPERTYDEFINITIONS":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    inside = None
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                inside = "PROPERTYDEFINITIONS"
                continue

            # Sites
            if words[0] == "SITE" and name is None and len(words) > 1:
                site = words[1]
                continue
            if site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", site]:
                    site = None
                continue

            # Macros, with their pins and obstructions passed over
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"kind": kind, "class": "", "size": None, "lef": path}
                found += 1
                continue
            if name is None:
                continue
            if inside is not None:
                if words[0] == "END" and words[1:] == ([] if inside == "OBS" else [inside]):
                    inside = None
                continue
            if words[0] == "PIN" and len(words) > 1:
                inside = words[1]
            elif words[0] == "OBS":
                inside = "OBS"
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["END", name]:
                if macros[name]["size"] is None:
                    raise InputError(f"{path}: macro {name} has no SIZE")
                name = None
    if found == 0:
        raise InputError(f"{path}: no MACRO in the LEF")
    return found


# ---------------------------------------------------------------- DEF
class Design:
    def __init__(self, path):
        self.path       = path
        self.units      = None
        self.die        = None
        self.rows       = []
        self.components = []
        self.sections   = []


def def_words(line):
    return line.split(" #", 1)[0].split() if not line.lstrip().startswith("#") else []


def read_component(design, statement):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{design.path}: COMPONENTS entry not read: {statement[:80]}")
    component = {"name": words[1], "master": words[2], "status": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise InputError(f"{design.path}: placement of {words[1]} not read")
            component["status"] = word
            component["x"]      = int(words[index + 2]) / design.units
            component["y"]      = int(words[index + 3]) / design.units
            component["orient"] = words[index + 5]
        elif word == "UNPLACED":
            component["status"] = word
    design.components.append(component)


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such DEF file")
    design    = Design(path)
    section   = None
    declared  = 0
    entries   = 0
    statement = []
    ended     = False

    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = def_words(line)
            if not words:
                continue

            # Inside a section
            if section is not None:
                if words[0] == "END" and words[1:2] == [section]:
                    if section == "COMPONENTS" and statement:
                        raise InputError(f"{path}:{number}: COMPONENTS ends inside an entry")
                    if section == "COMPONENTS" and entries != declared:
                        raise InputError(f"{path}: COMPONENTS declares {declared} entries, {entries} were read")
                    section = None
                    continue
                if section in SECTIONS_READ:
                    statement.append(line.strip())
                    if words[-1].endswith(";"):
                        entries += 1
                        read_component(design, " ".join(statement))
                        statement = []
                continue

            # Section headers
            if not statement:
                if words[0] == "PROPERTYDEFINITIONS":
                    section = words[0]
                    design.sections.append(section)
                    continue
                if words[0] in SECTIONS_READ | SECTIONS_SKIPPED:
                    if len(words) < 3 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: section {words[0]} has no count")
                    section  = words[0]
                    declared = int(words[1])
                    entries  = 0
                    design.sections.append(section)
                    continue
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break

            # Statements at the top of the file
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            keyword = statement[0]
            if keyword == "UNITS":
                design.units = float(statement[3])
            elif keyword == "DIEAREA":
                points = [int(word) for word in statement[1:] if word.lstrip("-").isdigit()]
                if len(points) < 4 or design.units is None:
                    raise InputError(f"{path}:{number}: DIEAREA not read")
                xs, ys = points[0::2], points[1::2]
                design.die = (min(xs) / design.units, min(ys) / design.units,
                              max(xs) / design.units, max(ys) / design.units)
            elif keyword == "ROW":
                if len(statement) < 11 or statement[6] != "DO" or statement[8] != "BY" or design.units is None:
                    raise InputError(f"{path}:{number}: ROW not read: {' '.join(statement)}")
                step = statement[11:13] if statement[10] == "STEP" else ["0", "0"]
                design.rows.append({
                    "site":    statement[2],
                    "x":       int(statement[3]) / design.units,
                    "y":       int(statement[4]) / design.units,
                    "count_x": int(statement[7]),
                    "count_y": int(statement[9]),
                    "step_x":  int(step[0]) / design.units,
                    "step_y":  int(step[1]) / design.units,
                })
            elif keyword not in STATEMENTS_SKIPPED:
                raise InputError(f"{path}:{number}: DEF statement or section {keyword} is not one this check reads")
            statement = []

    # Completeness
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if design.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if "COMPONENTS" not in design.sections:
        raise InputError(f"{path}: no COMPONENTS section")
    if not design.rows:
        raise InputError(f"{path}: no ROW")
    return design


# ---------------------------------------------------------------- geometry
def footprint(component, size):
    width, height = size
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design, macros, sites):
    """The DEF holds no core area, and the rows are cut around the macros, so
    the core is taken as the box around every row and every placed macro."""
    boxes = []
    for row in design.rows:
        if row["site"] not in sites:
            raise InputError(f"{design.path}: row site {row['site']} is in no LEF")
        site_width, site_height = sites[row["site"]]
        boxes.append((row["x"], row["y"],
                      row["x"] + (row["count_x"] - 1) * row["step_x"] + site_width,
                      row["y"] + (row["count_y"] - 1) * row["step_y"] + site_height))
    for component in design.components:
        master = macros.get(component["master"])
        if master and master["kind"] in ("sram", "partition") and component["status"] in ("PLACED", "FIXED", "COVER"):
            boxes.append(footprint(component, master["size"]))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlap(box, core):
    width  = min(box[2], core[2]) - max(box[0], core[0])
    height = min(box[3], core[3]) - max(box[1], core[1])
    return max(width, 0.0) * max(height, 0.0)


# ---------------------------------------------------------------- figure
def cell_group(master):
    """Logic, tap or fill for a kit cell, by its LEF class."""
    words = master["class"].split()
    if words[:1] == ["CORE"] and words[1:2] == ["SPACER"]:
        return "fill"
    if words[:1] == ["ENDCAP"] or words[1:2] in (["WELLTAP"], ["ENDCAP"]):
        return "tap"
    if words[:1] == ["CORE"]:
        return "logic"
    raise InputError(f"{master['lef']}: cell class {master['class']} is not one this check counts")


def measure(design, macros, sites, partitions_expected):
    count   = defaultdict(int)
    area    = defaultdict(float)
    masters = defaultdict(set)
    missing = defaultdict(int)
    boxes   = []

    # Components by kind
    for component in design.components:
        master = macros.get(component["master"])
        if master is None:
            missing[component["master"]] += 1
            continue
        kind = master["kind"]
        if kind == "cell":
            kind = cell_group(master)
        elif master["class"].split()[:1] != ["BLOCK"]:
            raise InputError(f"{master['lef']}: {component['master']} is class {master['class']}, not BLOCK")
        width, height = master["size"]
        count[kind] += 1
        area[kind]  += width * height
        masters[kind].add(component["master"])
        if kind == "partition":
            if component["status"] not in ("PLACED", "FIXED", "COVER"):
                raise InputError(f"{design.path}: partition {component['name']} is not placed")
            boxes.append(footprint(component, master["size"]))
    if missing:
        listed = ", ".join(f"{name} ({number})" for name, number in sorted(missing.items())[:5])
        raise InputError(f"{design.path}: {sum(missing.values())} components have no LEF macro: {listed}")
    if count["partition"] != partitions_expected:
        raise InputError(f"{design.path}: {count['partition']} partitions found, not {partitions_expected}")

    # Core less the partition footprints, each clipped to the core
    core           = core_box(design, macros, sites)
    core_area      = (core[2] - core[0]) * (core[3] - core[1])
    partition_area = sum(overlap(box, core) for box in boxes)
    top_area       = core_area - partition_area
    counted        = area["logic"] + area["sram"]
    if top_area <= 0:
        raise InputError(f"{design.path}: the partitions cover the whole core")
    return {
        "core":           core,
        "core_area":      core_area,
        "partition_area": partition_area,
        "top_area":       top_area,
        "count":          count,
        "area":           area,
        "masters":        masters,
        "counted":        counted,
        "utilization":    100.0 * counted / top_area,
        "with_taps":      100.0 * (counted + area["tap"]) / top_area,
    }


def report(design, figure):
    left, bottom, right, top = figure["core"]
    count, area, masters = figure["count"], figure["area"], figure["masters"]

    def row(label, number, detail, value, note=""):
        return f"  {label:<18}{number:>7}  {detail:<38}{value:>10.1f} um2  {note}".rstrip()

    def names(kind):
        found = sorted(masters[kind])
        return found[0] if len(found) == 1 else f"{len(found)} masters" if found else ""

    outline = f"{right - left:.3f} x {top - bottom:.3f} um at ({left:.3f}, {bottom:.3f})"
    return [
        f"top_utilization: {design.path}",
        row("core",             "",                 outline,            figure["core_area"]),
        row("partitions",       count["partition"], names("partition"), figure["partition_area"], "subtracted"),
        row("top core",         "",                 "",                 figure["top_area"]),
        row("logic cells",      count["logic"],     names("logic"),     area["logic"], "counted"),
        row("SRAMs",            count["sram"],      names("sram"),      area["sram"],  "counted"),
        row("taps and endcaps", count["tap"],       names("tap"),       area["tap"],   "not counted"),
        row("fill and decap",   count["fill"],      names("fill"),      area["fill"],  "not counted"),
        f"top utilization {figure['utilization']:.1f}% ({figure['counted']:.1f} of {figure['top_area']:.1f} um2), "
        f"{figure['with_taps']:.1f}% with taps and endcaps",
    ]


# ---------------------------------------------------------------- main
def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Top utilization: logic cells and SRAMs over the core less the partition footprints. "
                    "Taps and endcaps are left out, since the outline is sized on the netlist's cells "
                    "before they are inserted; fill and decap are left out.")
    parser.add_argument("def_file", metavar="DEF", help="top-level DEF")
    parser.add_argument("--partition-lef", required=True, help="LEF of the partition")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances the top must hold")
    parser.add_argument("--kit", default=None, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--lef", nargs="*", default=None, help="cell LEFs instead of the kit's")
    parser.add_argument("--sram-lef", default=None, help="SRAM LEF instead of the kit's")
    parser.add_argument("--expect", type=float, default=None, help="target utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from it in points")
    args = parser.parse_args(argv)

    # Kit LEFs
    if args.lef is None or args.sram_lef is None:
        kit = args.kit
        if kit is None:
            if "FLOW_HOME" not in os.environ:
                print("top_utilization: FLOW_HOME is not set and no --kit is given")
                return 2
            kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    cell_lefs = args.lef if args.lef is not None else [os.path.join(kit, "lef", name) for name in KIT_CELL_LEFS]
    sram_lef  = args.sram_lef if args.sram_lef is not None else os.path.join(kit, "lef", KIT_SRAM_LEF)

    try:
        macros, sites = {}, {}
        for path in cell_lefs:
            read_lef(path, "cell", macros, sites)
        read_lef(sram_lef, "sram", macros, sites)
        read_lef(args.partition_lef, "partition", macros, sites)
        design = read_def(args.def_file)
        figure = measure(design, macros, sites, args.partitions)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"top_utilization: cannot measure: {error}")
        return 2

    for line in report(design, figure):
        print(line)
    if args.expect is None:
        return 0
    distance = figure["utilization"] - args.expect
    points   = f"{args.tolerance:g} point{'' if args.tolerance == 1 else 's'}"
    if abs(distance) > args.tolerance:
        print(f"FAIL: top utilization {figure['utilization']:.1f}% is {abs(distance):.1f} points "
              f"{'over' if distance > 0 else 'under'} the target of {args.expect:g}%, "
              f"outside the tolerance of {points}")
        return 1
    print(f"PASS: top utilization {figure['utilization']:.1f}% is within {points} of {args.expect:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
