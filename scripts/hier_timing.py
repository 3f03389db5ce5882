#!/usr/bin/env python3
# ============================================================================
# hier_timing.py
# Judge of flat timing and clock insertion
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- messages
# The router's timer on a constraint that names nothing
NAMES_NOTHING = re.compile(r"\[WARNING (STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472)\]")

# A top constraint on a partition's pin acts on the partition's abstract
# only. In the flat design that pin belongs to a module, and the
# partition's own constraints, read flat, take its place.
MODULE_PIN = re.compile(r"\[WARNING (STA-3440|STA-0418)\] (.*)")

# The SPEF reader, and nets left without parasitics
PARASITICS = re.compile(r"\[WARNING (STA-3192|STA-3366|STA-16[0-9][0-9])\]")

LEVEL_ORDER = {"top": 0}


def level_key(level):
    return (LEVEL_ORDER.get(level, 1), level)


# ---------------------------------------------------------------- session files
def read_summary(path):
    summary = {"gap": [], "note": [], "problem": []}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        value = value.strip()
        if key in ("gap", "note", "problem"):
            summary[key].append(value)
        elif key:
            summary[key] = value
    return summary


def read_sinks(path):
    """Returns {(clock, level): [(early, late, pin), ...]}."""
    sinks = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            clock, level, early, late, pin = line.split(maxsplit=4)
            sinks.setdefault((clock, level), []).append((float(early), float(late), pin.strip()))
    return sinks


def read_messages(path, partitions):
    """Returns (failures, accepted, parasitics) from the session log."""
    partition_pin = re.compile(r"\b(%s)/" % "|".join(map(re.escape, partitions)) if partitions else r"$^")
    failures = []
    accepted = []
    parasitics = []
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if PARASITICS.search(line):
            parasitics.append(line)
        elif NAMES_NOTHING.search(line):
            failures.append(line)
        elif MODULE_PIN.search(line):
            if partition_pin.search(line) and "partition_flat.sdc" not in line:
                accepted.append(line)
            else:
                failures.append(line)
    return failures, accepted, parasitics


def read_failing(path, partitions):
    """Returns {(group, level): (count, worst slack)} from a failing-endpoint report."""
    groups = {}
    group = ""
    for line in path.read_text().splitlines():
        if line.startswith(("max_delay/", "min_delay/")):
            group = line.split(" group ")[-1].strip()
            continue
        if not line.endswith("(VIOLATED)"):
            continue
        fields = line.split()
        name = fields[0]
        slack = float(fields[-2])
        first = name.split("/")[0]
        if fields[1] in ("(output)", "(input)"):
            level = "port"
        elif "/" in name and first in partitions:
            level = first
        else:
            level = "top"
        count, worst = groups.get((group, level), (0, 0.0))
        groups[(group, level)] = (count + 1, min(worst, slack))
    return groups


# ---------------------------------------------------------------- clock figures
def spread(entries):
    early = min(entries, key=lambda entry: entry[0])
    late = max(entries, key=lambda entry: entry[1])
    return early, late


def main():
    parser = argparse.ArgumentParser(description="Judges the sessions of hier_timing.tcl")
    parser.add_argument("sessions", nargs="+", type=Path, help="session folders, one a mode and corner")
    parser.add_argument("--slow", default="SS", help="corner at which setup, hold and clocks are judged")
    parser.add_argument("--fast", default="FF", help="corner at which hold is judged as well")
    parser.add_argument("--max-insertion-ps", type=float, default=600.0)
    parser.add_argument("--max-skew-ps", type=float, default=80.0)
    parser.add_argument("--max-cross-skew-ps", type=float, default=100.0)
    parser.add_argument("--report-only-clocks", default="scan_clk",
                        help="clocks shown but not judged (comma-separated)")
    args = parser.parse_args()

    failures = []
    dry_run = False
    sessions = []

    for folder in args.sessions:
        needed = [folder / "summary.txt", folder / "sinks.txt", folder / "sinks_nominal.txt",
                  folder / "session.log"]
        missing = [str(path) for path in needed if not path.is_file()]
        if missing:
            failures.append(f"FAIL input: {', '.join(missing)} missing, so the session did not run")
            continue
        summary = read_summary(folder / "summary.txt")
        sinks = read_sinks(folder / "sinks.txt")
        nominal = read_sinks(folder / "sinks_nominal.txt")
        if set(nominal) != set(sinks) or any(len(nominal[key]) != len(sinks[key]) for key in sinks):
            failures.append(f"FAIL input: {folder / 'sinks_nominal.txt'} does not hold the sinks of "
                            f"{folder / 'sinks.txt'}")
            continue
        summary["nominal"] = nominal
        partitions = sorted({level for _, level in sinks} - {"top"})
        messages, accepted, parasitics = read_messages(folder / "session.log", partitions)
        summary["parasitics"] = parasitics
        summary["failing"] = {}
        for side in ("setup", "hold"):
            report = folder / f"{side}_failing.rpt"
            summary["failing"][side] = read_failing(report, partitions) if report.is_file() else {}
        sessions.append((summary, sinks, messages, accepted))
        dry_run = dry_run or summary.get("dry_run") == "1"

    # ------------------------------------------------------------ timing
    print("Flat timing of both levels, one session a mode and corner (ps)")
    print()
    print(f"  {'mode':<11}{'corner':<8}{'setup WNS':>10}{'setup TNS':>12}{'hold WHS':>10}"
          f"{'hold TNS':>12}{'unconstrained':>15}")
    for summary, _, messages, accepted in sessions:
        mode, corner = summary["mode"], summary["corner"]
        wns = float(summary["setup_wns_ps"])
        whs = float(summary["hold_whs_ps"])
        unconstrained = int(summary["unconstrained"])
        print(f"  {mode:<11}{corner:<8}{wns:>10.1f}{float(summary['setup_tns_ps']):>12.1f}"
              f"{whs:>10.1f}{float(summary['hold_tns_ps']):>12.1f}{unconstrained:>15d}")
        if corner == args.slow and wns < 0:
            failures.append(f"FAIL setup: {mode} at {corner}, WNS {wns:.1f} ps")
        if corner in (args.slow, args.fast) and whs < 0:
            failures.append(f"FAIL hold: {mode} at {corner}, WHS {whs:.1f} ps")
        if unconstrained:
            failures.append(f"FAIL unconstrained: {mode} at {corner}, {unconstrained} endpoints")
        for gap in summary["gap"]:
            failures.append(f"FAIL constraints: {mode} at {corner}, {gap}")
        for problem in summary["problem"]:
            failures.append(f"FAIL constraints: {mode} at {corner}, {problem}")
        for message in messages:
            failures.append(f"FAIL constraints: {mode} at {corner}, {message}")
    print()

    # Where the judged misses lie: endpoints by path group and by level,
    # a port for endpoints at the top's ports
    misses = []
    for summary, _, _, _ in sessions:
        mode, corner = summary["mode"], summary["corner"]
        sides = []
        if corner == args.slow:
            sides = ["setup", "hold"]
        elif corner == args.fast:
            sides = ["hold"]
        for side in sides:
            for (group, level), (count, worst) in sorted(summary["failing"][side].items(),
                                                           key=lambda item: item[1][1]):
                misses.append((mode, corner, side, group, level, count, worst))
    if misses:
        print("Failing endpoints by path group and level (ps)")
        print()
        print(f"  {'mode':<11}{'corner':<8}{'check':<7}{'group':<14}{'level':<8}{'endpoints':>10}{'worst':>9}")
        for mode, corner, side, group, level, count, worst in misses:
            print(f"  {mode:<11}{corner:<8}{side:<7}{group:<14}{level:<8}{count:>10d}{worst:>9.1f}")
        print()

    notes = sorted({(summary["mode"], note) for summary, _, _, _ in sessions for note in summary["note"]})
    accepted = sorted({(summary["mode"], re.sub(r"\b([A-Za-z_]+)[0-9]+/", r"\1*/", line))
                       for summary, _, _, lines in sessions for line in lines})
    if notes or accepted:
        print("Constraints as read flat")
        for mode, note in notes:
            print(f"  {mode}: {note}")
        if accepted:
            print("  Top constraints on partition pins, which act on the partition's abstract only and")
            print("  whose place the partition's own constraints take in the flat design:")
        for mode, line in accepted:
            print(f"  {mode}: {line}")
        print()

    parasitics = sorted({(summary["corner"], line) for summary, _, _, _ in sessions
                         for line in summary["parasitics"]})
    if parasitics:
        print("Parasitics as read, by corner")
        for corner, line in parasitics:
            print(f"  {corner}: {line}")
        print()

    # ------------------------------------------------------------ clocks
    report_only = set(filter(None, args.report_only_clocks.split(",")))
    print("Clock insertion and skew (ps)")
    print()
    print("  Arrival of the rising edge at every register and SRAM clock pin, from the clock's")
    print("  source port through both levels. Skew is the latest arrival less the earliest over")
    print("  all sinks of the clock in the level, which is stricter than the skew between related")
    print("  registers, taken without the constraints' 5% early and late derates (which every")
    print("  path takes as a margin, and which would add a tenth of the insertion); 'derated'")
    print("  shows the same spread with them and no CRPR. Across levels it is the larger of the")
    print("  two differences between the top's fclk sinks and one partition's. Insertion is the")
    print("  latest late arrival with the derates. Insertion is judged")
    print(f"  for fclk and the channel clocks (*_mux), skew for every functional clock, both at {args.slow};")
    print(f"  {', '.join(sorted(report_only))} is shown only, since the targets concern the functional clocks.")
    if dry_run:
        print("  Dry run: the top has no clock tree and no parasitics, so its clock nets are ideal and")
        print("  the figures that involve the top show only how the check works.")
    print()
    header = (f"  {'mode':<11}{'corner':<7}{'clock':<13}{'level':<15}{'sinks':>7}{'earliest':>10}"
              f"{'latest':>9}{'skew':>8}{'derated':>9}{'limit':>7}  verdict")
    print(header)

    def row(mode, corner, clock, level, count, earliest, latest, skew, derated, limit, verdict):
        count_text = f"{count:>7d}" if count is not None else f"{'':>7}"
        earliest_text = f"{earliest:>10.1f}" if earliest is not None else f"{'':>10}"
        latest_text = f"{latest:>9.1f}" if latest is not None else f"{'':>9}"
        limit_text = f"{limit:>7.0f}" if limit is not None else f"{'':>7}"
        print(f"  {mode:<11}{corner:<7}{clock:<13}{level:<15}{count_text}{earliest_text}"
              f"{latest_text}{skew:>8.1f}{derated:>9.1f}{limit_text}  {verdict}")

    for summary, sinks, _, _ in sessions:
        mode, corner = summary["mode"], summary["corner"]
        judged_corner = corner == args.slow
        clocks = sorted({clock for clock, _ in sinks})
        for clock in clocks:
            judged = judged_corner and clock not in report_only
            levels = sorted((level for name, level in sinks if name == clock), key=level_key)
            insertion_clock = clock == "fclk" or clock.endswith("_mux")
            worst_late = max((entry for level in levels for entry in sinks[(clock, level)]),
                             key=lambda entry: entry[1])
            nominal = summary["nominal"]
            for level in levels:
                entries = sinks[(clock, level)]
                derated_early, derated_late = spread(entries)
                early, late = spread(nominal[(clock, level)])
                skew = late[1] - early[0]
                derated = derated_late[1] - derated_early[0]
                verdict = "shown"
                if judged:
                    verdict = "ok"
                    if skew > args.max_skew_ps:
                        verdict = "OVER"
                        failures.append(f"FAIL skew within {level}: {clock} in {mode} at {corner}, "
                                        f"latest at {late[2]}, earliest at {early[2]}, "
                                        f"{skew:.1f} ps over {args.max_skew_ps:.0f} ps")
                row(mode, corner, clock, level, len(entries), early[0], late[1], skew, derated,
                    args.max_skew_ps, verdict)

            # fclk sinks of the top against those of each partition
            if clock == "fclk" and "top" in levels:
                top_early, top_late = spread(nominal[(clock, "top")])
                derated_top_early, derated_top_late = spread(sinks[(clock, "top")])
                for level in levels:
                    if level == "top":
                        continue
                    early, late = spread(nominal[(clock, level)])
                    cross = max(late[1] - top_early[0], top_late[1] - early[0])
                    derated_early, derated_late = spread(sinks[(clock, level)])
                    derated = max(derated_late[1] - derated_top_early[0],
                                  derated_top_late[1] - derated_early[0])
                    verdict = "shown"
                    if judged:
                        verdict = "ok"
                        if cross > args.max_cross_skew_ps:
                            verdict = "OVER"
                            failures.append(f"FAIL skew across top and {level}: {clock} in {mode} at "
                                            f"{corner}, {cross:.1f} ps over {args.max_cross_skew_ps:.0f} ps")
                    row(mode, corner, clock, f"top~{level}", None, None, None, cross, derated,
                        args.max_cross_skew_ps, verdict)

            if insertion_clock:
                verdict = "shown"
                if judged:
                    verdict = "ok"
                    if worst_late[1] > args.max_insertion_ps:
                        verdict = "OVER"
                        failures.append(f"FAIL insertion: {clock} in {mode} at {corner}, latest at "
                                        f"{worst_late[2]}, {worst_late[1]:.1f} ps over "
                                        f"{args.max_insertion_ps:.0f} ps")
                print(f"  {mode:<11}{corner:<7}{clock:<13}{'insertion':<15}{'':>7}{'':>10}"
                      f"{worst_late[1]:>9.1f}{'':>8}{'':>9}{args.max_insertion_ps:>7.0f}  {verdict}")
    print()

    # ------------------------------------------------------------ verdict
    for failure in failures:
        print(failure)
    state = "FAIL" if failures else "PASS"
    if dry_run:
        print(f"HIER TIMING DRY RUN {state} (the top without clock tree or parasitics; not a sign-off result)")
    else:
        print(f"HIER TIMING {state}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
