"""Usage: openroad -python -exit scripts/phys/ir.py --slice-run DIR --top-run DIR --slice-db ODB --top-db ODB --out DIR"""

import argparse
import collections
import csv
import gzip
import json
import math
import os
import re
import subprocess
import sys
import tomllib

import numpy
import odb

RAILS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def power_corner(report, run):
    """The corner that the run's power and IR drop were computed at, from the power check's total."""
    items = report.get("checks", {}).get("power", {}).get("items", [])
    for item in items:
        found = re.search(r"mode (\S+), corner (\S+)$", item.get("text", ""))
        if found:
            return found[2]
    raise Unreadable(f"{run}/report.json gives no power corner (was the power check run?)")


def power_mw(report, run):
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or value <= 0:
        raise Unreadable(f"{run}/report.json has no power_mw figure")
    return float(value)


def nominal_volts(corner):
    path = os.path.join(os.environ["FLOW_HOME"], f"platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_{corner}_nldm_211120.lib.gz")
    try:
        with gzip.open(path, "rt") as stream:
            for line in stream:
                found = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
                if found:
                    return float(found[1])
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    raise Unreadable(f"{path} states no nom_voltage")


def read_voltages(run, rail, supply):
    """{instance: (x, y, drop in volts)} of one rail, from the sign-off IR run."""
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    level = supply if rail == "VDD" else 0.0
    found = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                name = row["Instance"].replace("\\", "")
                found[name] = (float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - level))
    except (OSError, KeyError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not found:
        raise Unreadable(f"{path} holds no instance")
    return found


def read_instance_power(run):
    path = os.path.join(run, "power", "instances.tsv")
    found = {}
    try:
        with open(path) as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            for row in rows:
                found[row["instance"]] = float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    return found


def open_block(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def grid_table(block):
    """Rows of layer, direction, nets, widths, same-net pitch, centre of the first stripe from the die edge, stripes."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    stripes = collections.defaultdict(set)
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            raise Unreadable(f"{block.getName()} has no net {rail}")
        for wire in net.getSWires():
            for box in wire.getWires():
                # via landing pads are written as fill
                if box.isVia() or box.getWireShapeType() == "DRCFILL":
                    continue
                layer = box.getTechLayer()
                horizontal = box.getDX() >= box.getDY()
                width = box.getDY() if horizontal else box.getDX()
                centre = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
                stripes[layer.getNumber(), layer.getName(), horizontal].add((rail, centre, width))
    rows = []
    for (_, name, horizontal), lines in sorted(stripes.items()):
        origin = die.yMin() if horizontal else die.xMin()
        nets = sorted({rail for rail, _, _ in lines})
        widths = sorted({width for _, _, width in lines})
        gaps = collections.Counter()
        for rail in nets:
            centres = sorted({centre for net, centre, _ in lines if net == rail})
            gaps.update(b - a for a, b in zip(centres, centres[1:]))
        pitch = gaps.most_common(1)[0][0] if gaps else 0
        first = min(centre for net, centre, _ in lines if net == nets[0])
        rows.append((name, "horizontal" if horizontal else "vertical", " ".join(nets),
                     "/".join(f"{width / dbu:g}" for width in widths), f"{pitch / dbu:g}", f"{(first - origin) / dbu:g}",
                     str(len({(rail, centre) for rail, centre, _ in lines}))))
    return rows


def write_table(path, title, sources, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, f"Generated by scripts/phys/ir.py from {sources}.", "", rule]
    lines += ["  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def colour(values, top):
    """Blue through green and yellow to red from 0 to top, magenta above."""
    share = numpy.clip(values / top, 0.0, 1.0)
    stops = numpy.array([[0, 0, 160], [0, 150, 255], [0, 200, 80], [255, 220, 0], [220, 0, 0]], dtype=float)
    place = share * (len(stops) - 1)
    low = numpy.floor(place).astype(int).clip(0, len(stops) - 2)
    part = (place - low)[..., None]
    pixels = stops[low] * (1 - part) + stops[low + 1] * part
    pixels[values > top] = [255, 0, 255]
    return pixels.astype(numpy.uint8)


def draw_map(path, title, area, points, boxes, limit_pct, volts):
    """area, points (x, y, drop in percent of the supply) and boxes are in um. Writes a PNG through a PPM."""
    step = 1.0
    width = int(math.ceil((area[2] - area[0]) / step))
    height = int(math.ceil((area[3] - area[1]) / step))
    drops = numpy.full((height, width), numpy.nan)
    for x, y, pct in points:
        column = min(max(int((x - area[0]) / step), 0), width - 1)
        row = min(max(height - 1 - int((y - area[1]) / step), 0), height - 1)
        if numpy.isnan(drops[row, column]) or pct > drops[row, column]:
            drops[row, column] = pct
    image = colour(numpy.nan_to_num(drops, nan=0.0), limit_pct)
    image[numpy.isnan(drops)] = [40, 40, 40]
    for x1, y1, x2, y2 in boxes:
        left, right = int((x1 - area[0]) / step), min(int((x2 - area[0]) / step), width - 1)
        low = height - 1 - min(int((y2 - area[1]) / step), height - 1)
        high = height - 1 - int((y1 - area[1]) / step)
        image[low:high + 1, left] = image[low:high + 1, right] = 255
        image[low, left:right + 1] = image[high, left:right + 1] = 255

    bar = numpy.tile(colour(numpy.linspace(0, limit_pct, width), limit_pct), (12, 1, 1))
    gap = numpy.full((40, width, 3), 255, dtype=numpy.uint8)
    whole = numpy.concatenate([image, gap[:8], bar, gap], axis=0)
    ppm = path[:-4] + ".ppm"
    with open(ppm, "wb") as stream:
        stream.write(f"P6 {whole.shape[1]} {whole.shape[0]} 255\n".encode())
        stream.write(whole.tobytes())
    worst = numpy.nanmax(drops)
    label = f"{title}: worst {worst:.2f}% ({worst * volts * 10:.1f} mV of {volts:g} V)"
    scale = f"0 to {limit_pct:g}% of the supply, magenta above, grey without cells"
    zoom = max(2, 800 // max(width, height))
    frame = f"{max(whole.shape[1] * zoom, 560)}x{whole.shape[0] * zoom}"
    subprocess.run(["convert", ppm, "-filter", "point", "-resize", f"{100 * zoom}%", "-background", "white", "-gravity", "center",
                    "-extent", frame, "-gravity", "north", "-splice", "0x24", "-font", "DejaVu-Sans", "-pointsize", "14",
                    "-annotate", "+0+4", label, "-gravity", "south", "-annotate", "+0+8", scale, path], check=True)
    os.remove(ppm)
    return worst


def transform(orient, box):
    """Maps a point of the slice's own layout into the top, for the orientations that a row of slices can take."""
    x0, y0, x1, y1 = box
    forms = {"R0": lambda x, y: (x0 + x, y0 + y), "MX": lambda x, y: (x0 + x, y1 - y),
             "MY": lambda x, y: (x1 - x, y0 + y), "R180": lambda x, y: (x1 - x, y1 - y)}
    if orient not in forms:
        raise Unreadable(f"a slice is placed {orient}, which the map does not handle")
    return forms[orient]


def main():
    parser = argparse.ArgumentParser()
    for option in ("slice-run", "top-run", "slice-db", "top-db", "corner", "out"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--scale", type=float, required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # supply and power of both runs
    slice_report = read_report(args.slice_run)
    top_report = read_report(args.top_run)
    for run, report in ((args.slice_run, slice_report), (args.top_run, top_report)):
        corner = power_corner(report, run)
        if corner != args.corner:
            fail(f"{run} computed power at {corner}, and this check expects {args.corner}")
    volts = nominal_volts(args.corner)
    try:
        with open(args.slice_limits, "rb") as stream:
            slice_share = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"cannot read the slice's IR limit from {args.slice_limits}: {error}")
    print(f"assume supply {volts:g} V: sign-off computes power and IR drop at its power corner {args.corner} "
          f"(nom_voltage of that corner's Liberty), not at the timing corner SS")
    print(f"assume static drop is proportional to current, so {args.scale:g} times peak power gives {args.scale:g} "
          f"times the drop at the workload's power")

    slice_mw = power_mw(slice_report, args.slice_run)
    top_mw = power_mw(top_report, args.top_run)
    notes = top_report.get("checks", {}).get("power", {}).get("notes", [])
    loaded = [float(found[1]) for note in notes if (found := re.search(r"each txs_slice counts with the ([\d.e+-]+) mW of its own run", note))]
    if not loaded:
        fail(f"{args.top_run} does not load the slice instances with the slice run's power")
    if abs(loaded[0] - slice_mw) > 1e-3 * slice_mw:
        fail(f"{args.top_run} loads each slice with {loaded[0]:g} mW, but {args.slice_run} measured {slice_mw:g} mW")
    print(f"figure power: slice run {slice_mw:.2f} mW (activity of u_slice3), top run {top_mw:.2f} mW in all")

    top_power = read_instance_power(args.top_run)
    top_block = open_block(args.top_db)
    slice_block = open_block(args.slice_db)
    instances = sorted((inst for inst in top_block.getInsts() if inst.getMaster().getName() == "txs_slice"),
                       key=lambda inst: inst.getBBox().xMin())
    if len(instances) != 4:
        fail(f"{args.top_db} holds {len(instances)} instances of txs_slice, expected 4")
    names = [inst.getName() for inst in instances]
    if any(name not in top_power for name in names):
        fail(f"{args.top_run}/power/instances.tsv lacks {[name for name in names if name not in top_power]}")
    # the timer's own figure for a slice instance is nothing or leakage; the run adds the slice run's power
    current = {name: top_power[name] * 1e3 + loaded[0] for name in names}
    print("assume each slice instance draws the power that the top run charged to it, and its own drop scales "
          "by that power over the slice run's")
    print("assume the drops of the levels add: the worst node of the top grid at an instance's supply pins plus the "
          "worst cell of the slice run, which need not lie at one place, so the sum is an upper bound")
    print("assume the top's solver spreads each slice instance's current over its M6 pin nodes and reports the "
          "instance at the worst of them")
    print("assume macro power is the estimate of 5 mW per fakeram_256x128 and 4 mW per top SRAM, "
          "so every figure here is an estimate")

    # drop per slice instance and rail
    dbu = top_block.getDbUnitsPerMicron()
    slice_dbu = slice_block.getDbUnitsPerMicron()
    slice_die = slice_block.getDieArea()
    slice_area = tuple(v / slice_dbu for v in (slice_die.xMin(), slice_die.yMin(), slice_die.xMax(), slice_die.yMax()))
    top_die = top_block.getDieArea()
    top_area = tuple(v / dbu for v in (top_die.xMin(), top_die.yMin(), top_die.xMax(), top_die.yMax()))
    failed = 0
    rows = []
    voltages = {rail: (read_voltages(args.slice_run, rail, volts), read_voltages(args.top_run, rail, volts)) for rail in RAILS}
    for rail in RAILS:
        inside, outside = voltages[rail]
        own_name, (_, _, own) = max(inside.items(), key=lambda entry: entry[1][2])
        print(f"figure slice {rail}: worst internal drop {own * 1e3:.2f} mV ({100 * own / volts:.3f}%) at {own_name}, "
              f"at the slice run's {slice_mw:.2f} mW")
        top_cells = {name: value for name, value in outside.items() if name not in names}
        worst_top = max(top_cells.items(), key=lambda entry: entry[1][2])
        print(f"figure top {rail}: worst drop of the top's own instances {worst_top[1][2] * 1e3:.2f} mV, "
              f"{args.scale * 100 * worst_top[1][2] / volts:.3f}% at {args.scale:g} times peak, at {worst_top[0]}")

        for inst in instances:
            name = inst.getName()
            if name not in outside:
                fail(f"{args.top_run}/ir/{rail}.voltage.csv has no row for {name}")
            at_pins = outside[name][2]
            ratio = current[name] / slice_mw
            total = args.scale * (at_pins + own * ratio)
            pct = 100 * total / volts
            verdict = "PASS" if pct <= args.limit_pct else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} ir {name} {rail}: {pct:.3f}% ({total * 1e3:.2f} mV) at {args.scale:g} times peak, at most "
                  f"{args.limit_pct:g}%; top grid to the pins {at_pins * 1e3:.2f} mV, inside {own * ratio * 1e3:.2f} mV "
                  f"at {current[name]:.2f} mW")
            rows.append((name, rail, f"{current[name]:.2f}", f"{at_pins * 1e3:.2f}", f"{own * ratio * 1e3:.2f}",
                         f"{total * 1e3:.2f}", f"{pct:.3f}", verdict))

        # maps at the scaled power, in percent of the supply
        factor = args.scale * 100 / volts
        slice_points = [(x, y, drop * factor) for x, y, drop in inside.values()]
        macros = [tuple(v / slice_dbu for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax()))
                  for b in (inst.getBBox() for inst in slice_block.getInsts() if inst.getMaster().isBlock())]
        worst = draw_map(os.path.join(args.out, f"txs_slice_{rail}.png"), f"txs_slice {rail} at {args.scale:g} x peak",
                         slice_area, slice_points, macros, slice_share * args.scale, volts)
        print(f"figure map txs_slice {rail}: {args.out}/txs_slice_{rail}.png, worst {worst:.3f}%")

        top_points = [(x, y, drop * factor) for name, (x, y, drop) in top_cells.items()]
        outlines = []
        for inst in instances:
            box = inst.getBBox()
            frame = tuple(v / dbu for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            outlines.append(frame)
            place = transform(inst.getOrient(), frame)
            ratio = current[inst.getName()] / slice_mw
            at_pins = outside[inst.getName()][2]
            top_points += [(*place(x - slice_area[0], y - slice_area[1]), (at_pins + drop * ratio) * factor)
                           for x, y, drop in inside.values()]
        outlines += [tuple(v / dbu for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax()))
                     for b in (inst.getBBox() for inst in top_block.getInsts() if inst.getMaster().isBlock()
                               and inst.getMaster().getName() != "txs_slice")]
        worst = draw_map(os.path.join(args.out, f"txs_top_{rail}.png"), f"txs_top {rail} at {args.scale:g} x peak, slices included",
                         top_area, top_points, outlines, args.limit_pct, volts)
        print(f"figure map txs_top {rail}: {args.out}/txs_top_{rail}.png, worst {worst:.3f}%")
    print("assume the top map draws each slice cell at its own drop plus the worst drop at that instance's pins")

    write_table(os.path.join(args.out, "ir_drop.txt"),
                f"Static IR drop of each slice instance, top and slice parts at the workload's power, sum at {args.scale:g} times, {volts:g} V supply",
                f"{args.slice_run} and {args.top_run}",
                ("instance", "rail", "power_mw", "top_mv", "slice_mv", "scaled_mv", "scaled_pct", "verdict"), rows)

    # grid of each level, by query
    for level, block in (("txs_slice", slice_block), ("txs_top", top_block)):
        path = os.path.join(args.out, f"grid_{level}.txt")
        write_table(path, f"Power grid of {level} in um, offset to the centre of the first {RAILS[0]} stripe from the die's edge",
                    args.slice_db if level == "txs_slice" else args.top_db,
                    ("layer", "direction", "nets", "width", "pitch", "offset", "stripes"), grid_table(block))
        print(f"figure grid {level}: {path}")

    print(f"ir: {failed} of {len(rows)} instance rails over {args.limit_pct:g}%, table {args.out}/ir_drop.txt")
    sys.exit(1 if failed else 0)


try:
    main()
except Unreadable as error:
    fail(str(error))
