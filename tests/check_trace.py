#!/usr/bin/env python3
# ============================================================================
# check_trace.py
# Replays a testbench trace through the reference model
# ============================================================================

"""Usage: check_trace.py LOG [LOG ...] | --self-test

Every HIT's data, every status and the final memory image of a bench log
are checked against model/bdc_model.py. Exit status 1 on any difference."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import bdc_model as bm  # noqa: E402

FILL_ENABLE_WINDOW = 250


def read_image(records):
    groups = {}
    for tag, kind, fields in records:
        if kind == "H":
            groups.setdefault(tag, bm.Group(tag, int(fields[0], 16))).header = int(fields[0], 16)
        elif kind == "S":
            groups[tag].slots[int(fields[0])] = int(fields[1], 16)
        elif kind == "L":
            groups[tag].lines[int(fields[0])] = int(fields[1], 16)
    return groups


def check(lines):
    """Returns the list of differences between a trace and the model."""
    model = bm.Model()
    problems = []
    initial = []
    final = []
    requests = {}
    fill_enable_changed = -10 ** 9
    counts = {status: 0 for status in bm.STATUSES}
    pending_image = False

    for number, text in enumerate(lines, 1):
        fields = text.split()
        if not fields:
            continue
        if fields[0] == "IMG":
            initial.append((int(fields[1], 16), fields[2], fields[3:]))
            pending_image = True
            continue
        if pending_image:
            for tag, group in read_image(initial).items():
                if tag not in model.groups:
                    model.add_group(group)
            initial = []
            pending_image = False
        if fields[0] == "FIN":
            final.append((int(fields[1], 16), fields[2], fields[3:]))
            continue
        if fields[0] != "T" or len(fields) < 3:
            continue
        cycle = int(fields[1])
        kind = fields[2]
        where = f"line {number}"

        if kind == "REQ":
            write = fields[4] == "W"
            addr = int(fields[5], 16)
            data = int(fields[7], 16) if write else 0
            mask = int(fields[6], 16) if write else 0
            requests[cycle] = (write, addr, mask, data)
        elif kind == "RSP":
            accepted = int(fields[4])
            status = fields[5]
            if accepted not in requests:
                problems.append(f"{where}: response to a request that the trace does not hold")
                continue
            write, addr, mask, data = requests.pop(accepted)
            if cycle - accepted != 6:
                problems.append(f"{where}: response {cycle - accepted} cycles after acceptance")
            counts[status] = counts.get(status, 0) + 1
            tag, line, channel = bm.split_address(addr)
            reasons = model.legal(status, write, addr)
            if status == bm.BYPASS and reasons and cycle - fill_enable_changed < FILL_ENABLE_WINDOW:
                reasons = []
            if status == bm.MISS and not (model.fill_enable >> channel) & 1 \
                    and cycle - fill_enable_changed >= FILL_ENABLE_WINDOW:
                reasons.append("MISS on a channel whose fills are disabled")
            reasons += model.respond(status, write, addr, accepted)
            problems.extend(f"{where}: {reason}" for reason in reasons)
            if status == bm.HIT and (tag, line) not in model.uncertain:
                expected = bm.line_hash(model.read(addr))
                if int(fields[6], 16) != expected:
                    problems.append(f"{where}: HIT data of {tag:08x}.{line} differs from the model")
            if status == bm.ACK:
                model.write(addr, data, mask)
        elif kind == "UNCERTAIN":
            model.uncertain.add((int(fields[3], 16), int(fields[4])))
        elif kind == "RESYNC":
            key = (int(fields[3], 16), int(fields[4]))
            model.uncertain.discard(key)
            model.view[key] = int(fields[5], 16)
        elif kind == "SPLIT":
            tag = int(fields[3], 16)
            if fields[4] == "1":
                model.split_started.add(tag)
            else:
                model.split_started.discard(tag)
        elif kind == "FILLEN":
            model.fill_enable = int(fields[3], 16)
            fill_enable_changed = cycle
        elif kind == "RESET" and fields[3] == "cfg":
            model.fill_enable = 0xF
            fill_enable_changed = cycle
        elif kind == "RESET":
            model.reset(cycle)

    if not final:
        problems.append("trace holds no final memory image")
    else:
        problems.extend(model.check_image(read_image(final)))
    return problems, counts


# ---------------------------------------------------------------- self-test
def synthetic_trace():
    """A short trace made by the model itself: one group, writes, reads."""
    tag = 0x1234567
    base = 0x00010000
    values = [bm.from_words([base + i * 3 + w for w in range(16)]) for i in range(16)]
    formats = [bm.classify(value, base) for value in values]
    group = bm.Group(tag, bm.make_header(tag, base, formats, 0))
    for line, value in enumerate(values):
        group.slots[line] = bm.pack(value, base, formats[line])
    lines = [f"IMG {tag:08x} H {group.header:064x}"]
    lines += [f"IMG {tag:08x} S {line} {group.slots[line]:064x}" for line in range(16)]

    cycle = 100
    data = bm.from_words([base - 200 + w for w in range(16)])
    mask = 0x00000000FFFF0000
    addr = (tag << 10) | (3 << 6)
    lines.append(f"T {cycle} REQ 01 W {addr:010x} {mask:016x} {data:0128x}")
    lines.append(f"T {cycle + 6} RSP 01 {cycle} ACK")
    values[3] = bm.merge(values[3], data, mask)
    for line in (3, 4):
        cycle += 10
        addr = (tag << 10) | (line << 6)
        lines.append(f"T {cycle} REQ 02 R {addr:010x}")
        lines.append(f"T {cycle + 6} RSP 02 {cycle} HIT {bm.line_hash(values[line]):08x}")

    formats = [bm.classify(value, base) for value in values]
    header = bm.make_header(tag, base, formats, 0)
    lines.append(f"FIN {tag:08x} H {header:064x}")
    lines += [f"FIN {tag:08x} S {line} {bm.pack(values[line], base, formats[line]):064x}" for line in range(16)]
    return lines


def self_test():
    clean = synthetic_trace()
    problems, _ = check(clean)
    if problems:
        print("self-test: the clean trace fails:", problems[0])
        return 1

    corruptions = {
        "HIT data": lambda text: text.replace(" HIT ", " HIT 0", 1)[:-1] if " HIT " in text else text,
        "final slot": lambda text: text[:-1] + ("0" if text[-1] != "0" else "1") if text.startswith("FIN") and " S 3 " in text else text,
        "status": lambda text: text.replace(" ACK", " BYPASS") if " RSP " in text else text,
        "latency": lambda text: text.replace("T 106 RSP", "T 107 RSP"),
        "reset": lambda text: "T 105 RESET m\n" + text if text.startswith("T 110 REQ") else text,
    }
    failed = 0
    for name, corrupt in corruptions.items():
        problems, _ = check("\n".join(corrupt(text) for text in clean).splitlines())
        if problems:
            print(f"self-test: corrupted {name} is caught: {problems[0]}")
        else:
            print(f"self-test: corrupted {name} is NOT caught")
            failed += 1
    return 1 if failed else 0


def main(arguments):
    if not arguments:
        print(__doc__.strip())
        return 2
    if arguments == ["--self-test"]:
        return self_test()
    status = 0
    for path in arguments:
        with open(path) as handle:
            problems, counts = check(handle.read().splitlines())
        summary = ", ".join(f"{counts[name]} {name}" for name in bm.STATUSES)
        if problems:
            status = 1
            print(f"{path}: {len(problems)} differences ({summary})")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            print(f"{path}: agrees with the model ({summary})")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
