"""Usage: python3 scripts/handoff/lef_openings.py --lef IN --def DEF --out OUT

Cuts the top's routing and placement blockages out of the obstructions of its abstract. The
abstract is written with every used layer obstructed over the whole die, which would also close
the PLL keep-out to the chip, whose PLL sits there, and the PLL pad on M8 and M9.
"""

import argparse
import re
import sys


def fail(text):
    print(f"lef_openings: {text}", file=sys.stderr)
    sys.exit(1)


def read_blockages(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not section:
        fail(f"no units or blockages in {path}")
    scale = float(units.group(1))
    layers = {}
    placement = []
    for line in section.group(1).splitlines():
        found = re.match(r"\s*- (LAYER (\S+)|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if not found:
            fail(f"cannot read blockage line: {line.strip()}")
        box = tuple(int(value) / scale for value in found.group(3, 4, 5, 6))
        if found.group(2):
            layers.setdefault(found.group(2), []).append(box)
        else:
            placement.append(box)
    return layers, placement


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    if hx0 >= hx1 or hy0 >= hy1:
        return [rect]
    pieces = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layers, placement = read_blockages(arguments.def_file)
    if not placement:
        fail("the top has no placement blockage, so the keep-out is missing")
    with open(arguments.lef) as stream:
        lines = stream.read().split("\n")

    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        fail("the abstract has no OBS section")
    output = lines[:start + 1]
    layer = None
    cut = 0
    for index in range(start + 1, len(lines)):
        line = lines[index]
        stripped = line.strip()
        if stripped == "END":
            output.extend(lines[index:])
            break
        found = re.match(r"LAYER (\S+) ;", stripped)
        if found:
            layer = found.group(1)
            output.append(line)
            continue
        found = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", stripped)
        if not found:
            fail(f"cannot read OBS line {index + 1}: {stripped}")
        holes = layers.get(layer, [])
        if re.fullmatch(r"(S?L|R)VT[NP]", layer or ""):
            holes = placement
        pieces = [tuple(float(value) for value in found.groups())]
        for hole in holes:
            pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
        cut += len(holes) > 0 and pieces != [tuple(float(value) for value in found.groups())]
        for piece in pieces:
            output.append("     RECT  " + " ".join(f"{value:g}" for value in piece) + " ;")
    else:
        fail("the OBS section has no END")

    missing = [name for name in layers if not any(re.fullmatch(rf"\s*LAYER {name} ;", line) for line in lines[start:])]
    if missing:
        fail(f"blocked layers without an obstruction in the abstract: {' '.join(missing)}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(output))
    print(f"lef_openings: {cut} obstructions opened over {sum(len(boxes) for boxes in layers.values())} routing "
          f"and {len(placement)} placement blockages")


if __name__ == "__main__":
    main()
