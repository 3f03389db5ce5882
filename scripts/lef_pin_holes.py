# ============================================================================
# lef_pin_holes.py
# Clear a block abstract's obstructions over its pins
# ============================================================================

"""The abstract of a hardened block blocks each routing layer over the whole
block, signal pins included. A pin that is carried to the die edge gets a
port of the level above drawn over it, which the router and sign-off then
read as a short to the obstruction. This removes from the obstructions of
each named layer the signal pin shapes of that layer on one edge (or all),
each grown by a margin, and writes the LEF again. It fails on a LEF it
cannot read, a named layer with no pin, or a pin shape outside the
obstructions."""

import argparse
import re
import sys


def fail(message):
    print(f"lef_pin_holes: {message}")
    sys.exit(1)


def subtract(rect, holes):
    """Rectangles covering rect less the holes, cut in horizontal bands."""
    x1, y1, x2, y2 = rect
    edges = sorted({y1, y2} | {y for hole in holes for y in (hole[1], hole[3]) if y1 < y < y2})
    pieces = []
    for low, high in zip(edges, edges[1:]):
        if high - low < 1e-6:
            continue
        cuts = sorted((max(h[0], x1), min(h[2], x2)) for h in holes
                      if h[1] <= low and h[3] >= high and h[0] < x2 and h[2] > x1)
        start = x1
        for cut_low, cut_high in cuts:
            if cut_low > start:
                pieces.append((start, low, cut_low, high))
            start = max(start, cut_high)
        if start < x2:
            pieces.append((start, low, x2, high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True, help="um around each pin shape")
    parser.add_argument("--edge", choices=("south", "north", "all"), default="all",
                        help="only pin shapes that touch this edge of the block")
    args = parser.parse_args()

    try:
        text = open(args.lef).read()
    except OSError as error:
        fail(f"cannot read {args.lef}: {error}")

    # ---------------------------------------------------------------- pins
    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        fail("the LEF gives no SIZE for its block")
    height = float(size.group(2))
    holes = {layer: [] for layer in args.layers}
    for body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body[1]):
            continue
        layer = None
        for line in body[1].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in holes:
                x1, y1, x2, y2 = map(float, words[1:5])
                if args.edge == "south" and y1 > 1e-6:
                    continue
                if args.edge == "north" and y2 < height - 1e-6:
                    continue
                m = args.margin
                holes[layer].append((round(x1 - m, 4), round(y1 - m, 4), round(x2 + m, 4), round(y2 + m, 4)))
    for layer, shapes in holes.items():
        if not shapes:
            fail(f"no pin of the LEF lies on {layer}")

    # ---------------------------------------------------------------- obstructions
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        fail("the LEF has no OBS section")
    lines = []
    layer = None
    covered = {layer: 0 for layer in args.layers}
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
        elif words[:1] == ["RECT"] and layer in holes:
            rect = tuple(map(float, words[1:5]))
            inside = [h for h in holes[layer] if h[0] < rect[2] and h[2] > rect[0] and h[1] < rect[3] and h[3] > rect[1]]
            covered[layer] += len(inside)
            for piece in subtract(rect, inside):
                lines.append("     RECT  %.4f %.4f %.4f %.4f ;" % piece)
        else:
            lines.append(line)
    for layer in args.layers:
        if covered[layer] < len(holes[layer]):
            fail(f"{len(holes[layer]) - covered[layer]} pin shapes on {layer} lie outside its obstructions")

    result = text[:match.start(1)] + "\n".join(lines) + text[match.end(1):]
    with open(args.out, "w") as out:
        out.write(result)
    total = sum(len(shapes) for shapes in holes.values())
    print(f"lef_pin_holes: cleared {total} pin shapes on {', '.join(args.layers)} in {args.out}")


if __name__ == "__main__":
    main()
